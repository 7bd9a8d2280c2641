# MACROS
# The register file behind its clock gates. The model opens and closes its
# hold-off, write and known-read windows by time, since a gated clock has no
# edges while the enables are low.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/cg_src/model/fakeregfile_64x64.v"]

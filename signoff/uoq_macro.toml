# MACROS
# The register file as released, clocked on every edge.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]


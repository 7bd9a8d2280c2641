# Arguments: reference, window depth, then the RTL files.
lassign $argv reference window_depth
set rtl_files [lrange $argv 2 end]
file mkdir [file dirname $reference]

source tools/libraries.tcl
foreach file $liberty_files {
    read_liberty $file
}

# The layout stitches the chains to scan_out, which the RTL ties low, so that port is compared nowhere.
read_rtl -top uoq -parameter WINDOW_DEPTH=$window_depth {*}$rtl_files
remove_ports scan_out
write_reference -findings $reference.found $reference

# Arguments: work folder, reference, netlist, hint folder, and "scan" for a netlist with stitched chains.
lassign $argv work reference netlist hints scan
set scan [expr {$scan eq "scan"}]

# The checker refuses paths through links and inputs in its own folder, so everything is copied one folder below
# the real work folder.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in
file copy $reference $reference.boxes $work/in
file copy $hints $work/in/hints

# NETLIST
# With chains stitched, scan_out leaves the netlist's ports and stays as a wire, since the reference has no such
# port.
set source [open $netlist]
set text [read $source]
close $source
if {$scan} {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    if {![regsub {,\s*scan_out\M} $header {} header] && ![regsub {\mscan_out\s*,} $header {} header]} {
        error "$netlist: scan_out is not among the ports"
    }
    set text [string replace $text 0 $header_end $header]
    if {![regsub -line {^(\s*)output(\s+\[23:0\]\s+scan_out\s*;)} $text {\1wire\2} text]} {
        error "$netlist: no declaration of scan_out as a 24-bit output"
    }
}
set copy [open $work/in/[file tail $netlist] w]
puts -nonewline $copy $text
close $copy

# JOB
source tools/libraries.tcl
set quoted [lmap file $liberty_files { format '%s' $file }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/[file tail $reference]', 'in/[file tail $reference].boxes'\]"
puts $job "  - \['in/[file tail $netlist]', 'in/[file tail $reference].boxes'\]"
puts $job "verilog_design1_top: 'uoq'"
puts $job "verilog_design2_top: 'uoq'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'apb_pclk', 'tap_tck'\]"
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "hints: \['in/hints'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job

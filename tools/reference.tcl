lassign $argv top out_file file_list
set views [lrange $argv 3 end]

set_thread_count 4
source tools/inputs.tcl

# The stitched chains drive the scan outputs, which the RTL ties low.
remove_ports scan_out
write_reference -findings [file rootname $out_file].findings $out_file

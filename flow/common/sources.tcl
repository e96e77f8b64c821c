# List the RTL sources of a design description, one a line

package require json

set file [open [lindex $argv 0]]
set design [json::json2dict [read $file]]
close $file
foreach source [dict get $design files] {
  puts $source
}

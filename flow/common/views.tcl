# Technology, cell and macro views for one corner (default SS), or for each of a list in corners

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }

if { [info exists corners] && [llength $corners] > 1 } {
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach file [cell_libs $corner_name] { read_liberty -corner $corner_name $file }
    foreach file $macro_libs { read_liberty -corner $corner_name $file }
  }
} else {
  if { [info exists corners] } { set corner [lindex $corners 0] }
  if { ![info exists corner] } { set corner SS }
  foreach file [cell_libs $corner] { read_liberty $file }
  foreach file $macro_libs { read_liberty $file }
}

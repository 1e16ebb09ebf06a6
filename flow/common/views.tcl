# Technology, cell and macro views for one corner (default SS)

if { ![info exists corner] } { set corner SS }

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
foreach file [cell_libs $corner] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }

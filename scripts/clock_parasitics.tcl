# Parasitics of a finished layout from the open extractor, for the clock slew check

# The router's own extraction gives a wire on a non-default rule its drawn width. The open
# extractor, which sign-off's timing reads, gives it the layer's default resistance per um, so a
# clock pin at the end of 84 um of wide M5 reads 58 ps on the first and 126 ps on the second. The
# clock slew check therefore reads this extraction.
source flow/common/kit.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
if { [info exists ::env(EXTRACT_BLOCK_LEF)] } { read_lef $::env(EXTRACT_BLOCK_LEF) }
read_def $::env(EXTRACT_DEF)

# Via resistance from the kit's RC settings, in ohms a cut
set vias 0
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
    incr vias
  }
}
close $channel
if { $vias == 0 } { error "no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Connectivity of the frozen routed slice and the pin directions of every master, for the cone comparison

source flow/common/kit.tcl
source flow/common/slice.tcl
set_thread_count $threads
set out $::env(ECO_DUMP)
read_db $::env(ECO_FROZEN_DB)

set block [ord::get_db_block]
set file [open $out.new w]

# Masters
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } continue
      puts $file [list M [$master getName] [$mterm getName] [$mterm getIoType]]
    }
  }
}

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } continue
  puts $file [list P [$bterm getName] [$bterm getIoType] [$net getName]]
}

# Instances and their pins
foreach inst [$block getInsts] {
  puts $file [list I [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } continue
    puts $file [list C [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
close $file
file rename -force $out.new $out

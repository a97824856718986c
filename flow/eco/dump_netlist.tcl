# Netlist of a database for flow/eco/cone_patch.py, one line per port and instance
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out "PORT [string tolower [$bterm getIoType]] [$bterm getName] [$net getName]"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $out "INST [$inst getName] $master [join $pins]"
}
close $out

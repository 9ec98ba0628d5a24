source flow/common.tcl
source flow/checks.tcl
source flow/ciu_top/setup.tcl

read_db $::env(BASE_DB)

# cell swaps
# Each line names an instance, its master in the base and the master it takes. The two masters must have
# the same size and pins, so that no cell moves and every wire still lands on its pin.
set in [open $::env(CHANGE)]
set swaps 0
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name from to
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the base"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "$name is [[$inst getMaster] getName] in the base, not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "$to cannot take the place of $from"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$master findMTerm [$mterm getName]] eq "NULL"} {
      error "$to has no pin [$mterm getName]"
    }
  }
  $inst swapMaster $master
  incr swaps
}
close $in
puts "vt_eco: $swaps cells swapped"

check_placed
finish_checks

save_stage 7_vt_eco

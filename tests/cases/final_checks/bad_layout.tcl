source flow/settings.tcl
read_db $::env(IN_DB)
source scripts/check_final.tcl

# A placed layout has no fill yet. One tap is removed and one supply pin is
# opened on top, so that each check has a fault to find.
set block [ord::get_db_block]
set taps 0
set removed ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
    if {$removed eq ""} {
      set removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
set opened ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
      $iterm disconnect
      set opened [$inst getName]/VDD
      break
    }
  }
}

set missed 0
foreach {check arguments} [list check_rows_filled {} check_taps_kept $taps check_supply_pins {}] {
  if {[catch {$check {*}$arguments} message]} {
    puts "FAULT FOUND $check: $message"
  } else {
    puts "FAULT MISSED $check"
    incr missed
  }
}
if {$missed > 0} {
  error "$missed checks passed a bad layout"
}

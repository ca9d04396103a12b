read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "the abstract has no macro $::env(DESIGN)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback size %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts "readback class [$master getType]"

# PINS
# One line a pin: the edges that its shapes touch (or "inside") and their layers.
set pin_file [open $::env(PIN_LIST) w]
set signal_count 0
set supply_count 0
foreach mterm [$master getMTerms] {
  set edges {}
  set layers {}
  set shape_count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shape_count
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {$edges eq {}} {
    set edges inside
  }
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    incr supply_count
  } else {
    incr signal_count
  }
  puts $pin_file [join [list [$mterm getName] $use [$mterm getIoType] $shape_count \
    [join $edges ,] [join [lsort -unique $layers] ,]] "\t"]
}
close $pin_file
puts "readback signal_pins $signal_count"
puts "readback supply_pins $supply_count"

# OBSTRUCTIONS
set obstruction_layers {}
set obstructions [$master getObstructions]
foreach box $obstructions {
  lappend obstruction_layers [[$box getTechLayer] getName]
}
puts "readback obstructions [llength $obstructions] [join [lsort -unique $obstruction_layers] ,]"
puts "readback done"

# Signal pins of a DEF copied onto the block: layer, shape and place of each, pin by pin
proc copy_pins {block def} {
  set tech [[ord::get_db] getTech]
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "No PINS section in $def"
  }
  set copied 0
  foreach entry [split $pins ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ USE SIGNAL} $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
      error "Pin $name in $def has no single placed shape"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "Pin $name of $def is not a port of the block"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
  if {$copied != $ports} {
    error "Copied $copied pins from $def for $ports signal ports"
  }
  puts "Pins copied from $def: $copied"
}

# Signal pins from a table of scripts/pin_table.py: name, layer, shape about the place, place
proc place_pin_table {block table} {
  set tech [[ord::get_db] getTech]
  set channel [open $table]
  set lines [split [read $channel] \n]
  close $channel
  set placed 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 8} {
      error "Line of $table without 8 fields: $line"
    }
    lassign $line name layer x1 y1 x2 y2 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "Pin $name of $table is not a port of the block"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
  if {$placed != $ports} {
    error "Placed $placed pins from $table for $ports signal ports"
  }
  puts "Pins placed from $table: $placed"
}

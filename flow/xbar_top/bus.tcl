# Broadcast buses along the centre line

# The repair gave each bit's eight loads along 400 um a tree that ran back and forth across
# the band, so we lay a chain of buffers instead, one at every column's output pairs, and keep
# it from buffer removal. BUFx4f taps drew slew buffers between them and left eight ends 70 ps short.

set db [ord::get_db]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set centre_y [expr { [[$block getDieArea] yCenter] }]

foreach column {0 1 2 3} {
  lassign $region_box(output,$column) x0 y0 x1 y1
  set tap_x($column) [expr { ($x0 + $x1) / 2 }]
}

set taps 0
foreach key [lsort -dictionary [array names members broadcast,*]] {
  lassign $region_box($key) x0 y0 x1 y1
  set register_x [expr { ($x0 + $x1) / 2 }]

  foreach register $members($key) {
    if { ![regexp {broadcast_data\\?\[(\d+)\\?\]} [$register getName] -> bit] } {
      continue
    }
    set bus [[$register findITerm QN] getNet]

    # loads by output column
    array unset loads
    foreach iterm [$bus getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set name [[$iterm getInst] getName]
      if { [info exists group_of($name)] && [string match output,* $group_of($name)] } {
        lappend loads([expr { [lindex [split $group_of($name) ,] 1] % 4 }]) $iterm
      }
    }

    # chains west and east of the register, nearest column first (columns run west to east)
    set west {}
    set east {}
    foreach column {0 1 2 3} {
      if { $tap_x($column) < $register_x } {
        set west [linsert $west 0 $column]
      } else {
        lappend east $column
      }
    }
    foreach chain [list $west $east] {
      set feed $bus
      foreach column $chain {
        if { ![info exists loads($column)] } {
          continue
        }
        set name "bus${bit}_tap${column}"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        # A netlist keeps instance and net names in one name space.
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $loads($column) {
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation [ord::microns_to_dbu $tap_x($column)] $centre_y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set feed $net
        incr taps
      }
    }
  }
}
puts "Bus taps: $taps buffers on [llength [array names members broadcast,*]] broadcast registers' buses"

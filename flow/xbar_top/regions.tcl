# Placement regions of the crossbar's port groups and of the arbiter

set block [ord::get_db_block]

proc register_group {name} {
  set name [string map {\\ ""} $name]
  if { [regexp {^u_arbiter\.} $name] } {
    return "arbiter,0"
  }
  if { [regexp {^u_crossbar\.(source_data|source_valid|broadcast_data|write_data|write_valid|write_word)\[(\d+)\]} $name -> field bit] } {
    set width [dict get {source_data 128 broadcast_data 128 write_data 128 source_valid 1 write_valid 1 write_word 2} $field]
    set port [expr { $bit / $width }]
    switch $field {
      source_data - source_valid { return "input,$port" }
      broadcast_data { return "broadcast,$port" }
      default { return "output,$port" }
    }
  }
  if { [regexp {^u_crossbar\.g_output\[(\d+)\]\.} $name -> port] } {
    return "output,$port"
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# registers by name
array set group_of {}
array set members {}
foreach inst [$block getInsts] {
  set key [register_group [$inst getName]]
  if { $key ne "" } {
    set group_of([$inst getName]) $key
    lappend members($key) $inst
  }
}

# gates whose every load is in one group, back from its registers
foreach key [array names members] {
  set frontier $members($key)
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          continue
        }
        foreach source [$net getITerms] {
          if { ![$source isOutputSignal] } {
            continue
          }
          set driver [$source getInst]
          set name [$driver getName]
          if { [info exists group_of($name)] || [is_register $driver] } {
            continue
          }
          set inside 1
          foreach output [$driver getITerms] {
            if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if { [$load isInputSignal] } {
                set load_name [[$load getInst] getName]
                if { ![info exists group_of($load_name)] || $group_of($load_name) ne $key } {
                  set inside 0
                  break
                }
              }
            }
            if { !$inside || [llength [[$output getNet] getBTerms]] > 0 } {
              set inside 0
              break
            }
          }
          if { $inside } {
            set group_of($name) $key
            lappend members($key) $driver
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
}

# regions
foreach key [lsort -dictionary [array names region_box]] {
  if { ![info exists members($key)] } {
    utl::error FLW 1 "no instances for region $key"
  }
  set name [string map {, _} $key]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $region_box($key) { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members($key) {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  lassign $region_box($key) bx0 by0 bx1 by1
  puts [format "Region %-12s %5d instances, %7.1f um2 in %6.1f um2 (%.0f%%)" $name [llength $members($key)] $area \
    [expr { ($bx1 - $bx0) * ($by1 - $by0) }] [expr { 100 * $area / (($bx1 - $bx0) * ($by1 - $by0)) }]]
}

# Scan insertion by database edits, shared by both levels

namespace eval scan {}

proc scan::net_of {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Drops a tie cell, and its net, once nothing reads it any more
proc scan::drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver [scan::driver $net]
    if {[llength [$net getITerms]] > 1} {
        return
    }
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

proc scan::reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    scan::drop_if_unread $old
}

# Every DFFHQN becomes the SDFH of the same size and threshold. SE goes to the
# scan enable, and SI too until the chains are stitched, so that no timing
# path runs through an unstitched SI.
proc scan::swap_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan::net_of $block $scan_enable]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match DFFHQN* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
    }
    foreach name $flops {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            error "scan: no scan twin for $master"
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        [$scan_flop findITerm SI] connect $enable
    }
    set swapped [llength $flops]

    # Clock gates pass the clock while shifting
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach inst $gates {
        scan::reconnect [$inst findITerm SE] $enable
    }
    set gates [llength $gates]
    utl::info FLW 901 "Scan: $swapped flops swapped for scan flops, $gates clock gates enabled by $scan_enable."
}

# The net that a flop's clock comes from, behind clock gates and buffers
proc scan::clock_root {net} {
    while {1} {
        set driver [scan::driver $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
}

# Serpentine order of {x y item} triples by bands of the given height: the
# lowest band runs east, the next west and so on. With back set the order is
# reversed, so that it ends at the west end of the lowest band.
proc scan::serpentine {triples band {back 0}} {
    set lowest ""
    foreach triple $triples {
        set row [expr {[lindex $triple 1] / $band}]
        if {$lowest eq "" || $row < $lowest} {
            set lowest $row
        }
    }
    set keyed {}
    foreach triple $triples {
        lassign $triple x y item
        set row [expr {[lindex $triple 1] / $band}]
        set eastward [expr {($row - $lowest) % 2 == 0}]
        lappend keyed [list $row [expr {$eastward ? $x : -$x}] $item]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    return [expr {$back ? [lreverse $order] : $order}]
}

# Flops by clock branch, then by place
# The branch is the net on a flop's clock pin: a clock gate's output or a leaf
# of the tree. Within one branch a link shares the whole clock path, so the
# timer's derates cancel on it and it needs no hold buffer. The branches follow
# each other in serpentine order of their centres, by bands of 10 um, and the
# flops of a branch go along the band in the direction of travel.
proc scan::by_branch {flops {back 0}} {
    set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set branches {}
    foreach inst $flops {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {name members} $branches {
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
    }
    set lowest [tcl::mathfunc::min {*}[lmap centre $centres { expr {[lindex $centre 1] / $band} }]]
    set rows {}
    foreach centre $centres {
        dict set rows [lindex $centre 2] [expr {[lindex $centre 1] / $band}]
    }
    set order {}
    foreach name [scan::serpentine $centres $band] {
        set row [dict get $rows $name]
        set members [lsort -integer -index 0 [lmap inst [dict get $branches $name] { list [lindex [$inst getLocation] 0] $inst }]]
        if {($row - $lowest) % 2} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap member $members { lindex $member 1 }]
    }
    return [expr {$back ? [lreverse $order] : $order}]
}

# A synchronizer's stages follow each other, so that the first stage feeds
# only the second, also through SI.
proc scan::with_stages_together {flops} {
    set block [ord::get_db_block]
    set follows {}
    foreach inst $flops {
        set name [$inst getName]
        if {[string first /stage2 $name] < 0} {
            continue
        }
        set first [$block findInst [string map {/stage2 /stage1} $name]]
        if {$first ne "NULL"} {
            dict set follows $first $inst
        }
    }
    set ordered {}
    set second [dict values $follows]
    foreach inst $flops {
        if {$inst in $second} {
            continue
        }
        lappend ordered $inst
        if {[dict exists $follows $inst]} {
            lappend ordered [dict get $follows $inst]
        }
    }
    return $ordered
}

# Where to cut a list of flops near count, so that no first stage ends a part
proc scan::cut {flops count} {
    while {$count < [llength $flops] && [string first /stage1 [[lindex $flops [expr {$count - 1}]] getName]] >= 0} {
        incr count
    }
    return $count
}

# Chains from the placed flops, one for each scan_in and scan_out bit from
# bit first on. Domains are kept whole and joined by a lockup flop on the
# falling edge of the launching clock, which gives the next domain half a
# shift cycle of hold. Every chain starts and ends in the home domain, named
# by its root net. With fold set, the home domain's second half runs back
# through its rows, so that a chain ends beside the place where it starts.
proc scan::stitch {chains home_domain lockup_master {first 0} {fold 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set lockup_flop [$db findMaster $lockup_master]
    set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]

    # Flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set root [scan::clock_root [[$inst findITerm CLK] getNet]]
            dict lappend domains [$root getName] $inst
        }
    }
    if {![dict exists $domains $home_domain]} {
        error "scan: no flops on $home_domain"
    }

    # Other domains whole, each to the shorter chain, then the home domain
    set lengths [lrepeat $chains 0]
    set members [lrepeat $chains {}]
    foreach domain [lsort [dict keys $domains]] {
        if {$domain eq $home_domain} {
            continue
        }
        set flops [scan::with_stages_together [scan::by_branch [dict get $domains $domain]]]
        set chain [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lset members $chain [concat [lindex $members $chain] [list $flops]]
        lset lengths $chain [expr {[lindex $lengths $chain] + [llength $flops]}]
    }
    set rest [scan::with_stages_together [scan::by_branch [dict get $domains $home_domain]]]
    set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $rest]}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {$chain == $chains - 1} {
            set share [llength $rest]
        } else {
            set share [scan::cut $rest [expr {max(2, ($total + $chains - 1) / $chains - [lindex $lengths $chain])}]]
        }
        # Half of the share leads the chain and half ends it, so that both
        # scan ports meet the same domain.
        set own [lrange $rest 0 $share-1]
        set head [scan::cut $own [expr {$share / 2}]]
        set others [lindex $members $chain]
        set lead [lrange $own 0 $head-1]
        set tail [lrange $own $head end]
        if {$fold} {
            set lead [scan::with_stages_together [scan::by_branch $lead]]
            set tail [scan::with_stages_together [scan::by_branch $tail 1]]
        }
        lset members $chain [concat [list $lead] $others [list $tail]]
        set rest [lrange $rest $share end]
    }

    # Links
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first + $chain}]
        set from [scan::net_of $block "scan_in\[$bit\]"]
        set length 0
        set previous ""
        foreach flops [lindex $members $chain] {
            set next_root [expr {[llength $flops] ? [scan::clock_root [[[lindex $flops 0] findITerm CLK] getNet]] : ""}]
            if {$previous ne "" && [llength $flops]
                    && [scan::clock_root [[$previous findITerm CLK] getNet]] ne $next_root} {
                set lockup [odb::dbInst_create $block $lockup_flop "scan_lockup_${bit}_$lockups"]
                lassign [$previous getLocation] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
                [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$lockup findITerm D] connect $from
                set from [odb::dbNet_create $block "scan_lockup_${bit}_${lockups}_q"]
                [$lockup findITerm QN] connect $from
                incr lockups
            }
            foreach inst $flops {
                scan::reconnect [$inst findITerm SI] $from
                set output [$inst findITerm QN]
                set from [$output getNet]
                if {$from eq "NULL"} {
                    set from [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $from
                }
                set previous $inst
                incr length
            }
        }
        # The last flop's output also feeds logic, so the port gets a buffer of its own
        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        $port disconnect
        if {[llength [$from getBTerms]]} {
            error "scan: chain $bit would end on another port"
        }
        set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$bit"]
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        set out [odb::dbNet_create $block "scan_out_buffer_${bit}_out"]
        [$buffer findITerm Y] connect $out
        $port connect $out
        scan::drop_if_unread $old
        utl::info FLW 902 "Scan: chain $bit has $length flops, ending at [$previous getName]."
    }
    global_connect
    utl::info FLW 903 "Scan: $lockups lockup flops between clock domains."
}

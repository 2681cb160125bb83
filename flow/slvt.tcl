# slvt by slack: the cells of the late paths at the slow corner take their slvt twin, worst path first, until each
# path's estimate reaches the target or the stage's share limit is reached; the twin has the same footprint and
# pins, so nothing moves and no wire changes
proc slvt_count {block} {
  set standard 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore] == 0} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr standard
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $standard $slvt]
}

proc slvt_by_slack {stage target} {
  global slvt_share_limits
  set db [ord::get_db]
  set block [ord::get_db_block]
  set limit [dict get $slvt_share_limits $stage]
  lassign [slvt_count $block] standard slvt
  set budget [expr {int(floor($limit * $standard / 100.0)) - $slvt}]
  set swapped 0

  # the twin is about 16% faster than lvt and 30% faster than rvt at the slow corner
  set speedup {R 0.30 L 0.16}

  for {set round 1} {$round <= 4 && $budget > 0} {incr round} {
    set paths [find_timing_paths -path_delay max -scene ss -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set chosen [dict create]
    foreach path $paths {
      set need [expr {$target - [get_property $path slack]}]

      # the cell of each arc with the delay it adds, largest first
      set arcs {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend arcs [list [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$arrival - $previous}] \
            [get_property $pin slack_min]]
        }
        set previous $arrival
      }
      foreach arc [lsort -real -decreasing -index 1 $arcs] {
        if {$need <= 0} {
          break
        }
        lassign $arc name delay hold
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} {
          continue
        }
        if {[dict exists $chosen $name]} {
          set need [expr {$need - [dict get $chosen $name]}]
          continue
        }
        set twin [$db findMaster ${stem}SL]
        if {$twin eq "NULL"} {
          continue
        }
        # a faster cell shortens the early paths through it too, so one near the hold margin stays as it is
        set gain [expr {$delay * [dict get $speedup $vt]}]
        if {$hold < $::slvt_hold_margin + $gain} {
          continue
        }
        dict set chosen $name $gain
        set need [expr {$need - $gain}]
      }
      if {[dict size $chosen] >= $budget} {
        break
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    foreach name [lrange [dict keys $chosen] 0 [expr {$budget - 1}]] {
      set inst [$block findInst $name]
      regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt
      $inst swapMaster [$db findMaster ${stem}SL]
      incr swapped
      incr budget -1
    }
    puts [format "slvt %s round %d: %d late paths under %.0f ps, %d cells swapped" $stage $round [llength $paths] $target [dict size $chosen]]
  }

  lassign [slvt_count $block] standard slvt
  puts [format "slvt %s: %d swapped, %d of %d standard cells (%.1f %%), stage limit %.1f %%, cap 25 %%" \
    $stage $swapped $slvt $standard [expr {100.0 * $slvt / $standard}] $limit]
}

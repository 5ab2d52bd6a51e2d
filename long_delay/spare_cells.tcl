source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the spare groups: every cell under the wrapper, grouped by the instance one level below it
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_spare_cells\.[^.]+)\.} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "spare cells: no instance under u_spare_cells"
}
set cell_count 0
dict for {group cells} $groups {
  incr cell_count [llength $cells]
}

# every point where a standard cell can go is within this distance of a group's centre; the cover
# aims 8 um inside it, because a group's centre lands a few um off its point
set reach [expr {300 * $dbu}]
set target [expr {292 * $dbu}]

# a list of free spans less one interval
proc cut {free x0 x1} {
  set kept {}
  foreach span $free {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $span
      continue
    }
    if {$x0 > $a} {
      lappend kept [list $a $x0]
    }
    if {$x1 < $b} {
      lappend kept [list $x1 $b]
    }
  }
  return $kept
}

# free space on each row: the rows already leave out the macros and their keep-outs, and the
# blockages and placed cells come out. The via stacks from the rails up to the straps come out of
# a second list, which a group prefers, because a cell under a stack loses the Metal2 to Metal4
# tracks over it; where the first list has no room, a cell goes under a stack as any other cell
# of the design may
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the clock trunk's stations, tap drivers, macro stations and delay chains are placed later in the
# middle of the centre channel, so that column stays clear
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
lappend obstacles [list [expr {$centre - 5 * $dbu}] [$core yMin] [expr {$centre + 100 * $dbu}] [$core yMax]]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      if {[[[$via getViaParams] getBottomLayer] getName] ne "Metal1"} continue
      lappend stacks [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    set free [cut $free $x0 $x1]
  }
  set clear $free
  set columns {}
  foreach stack $stacks {
    lassign $stack x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    set clear [cut $clear $x0 $x1]
    lappend columns [list $x0 $x1]
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [$row getSpacing] [$row getOrient] $clear $free $columns]
}

# width of a place on a row that lies under its via stacks
proc under_stacks {index a b} {
  global rows
  set width 0
  foreach column [lindex $rows $index 8] {
    lassign $column x0 x1
    incr width [expr {max(0, min($b, $x1) - max($a, $x0))}]
  }
  return $width
}

# rows by their number from the core's south edge, and the free space near a point: a group goes
# onto the rows within 10 rows and 60 um of its point, and a point qualifies only on free space and
# where spans that take the widest cell add up to three times the widest group around it
set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
set index 0
foreach entry $rows {
  dict lappend rows_at [expr {([lindex $entry 2] - [$core yMin]) / $row_height}] $index
  incr index
}
set window [expr {60 * $dbu}]
set widest 0
set widest_cell 0
dict for {group cells} $groups {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
    set widest_cell [expr {max($widest_cell, [[$inst getMaster] getWidth])}]
  }
  set widest [expr {max($widest, $width)}]
}
proc room {x y} {
  global rows rows_at core row_height window widest widest_cell
  set line [expr {($y - [$core yMin]) / $row_height}]
  set inside 0
  foreach index [expr {[dict exists $rows_at $line] ? [dict get $rows_at $line] : {}}] {
    foreach span [lindex $rows $index 7] {
      lassign $span a b
      if {$x >= $a && $x < $b} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  set free 0
  for {set near [expr {$line - 10}]} {$near <= $line + 10} {incr near} {
    if {![dict exists $rows_at $near]} continue
    foreach index [dict get $rows_at $near] {
      foreach span [lindex $rows $index 7] {
        lassign $span a b
        set part [expr {min($b, $x + $window) - max($a, $x - $window)}]
        if {$part >= $widest_cell} {
          incr free $part
        }
      }
    }
  }
  return [expr {$free >= 3 * $widest}]
}

# sample points at both ends and every 20 um along every fourth row and along each row that has
# no row over its whole length above or below it (the edges of the core, the channels and the
# bands), binned by 100 um squares
proc edge_row {index} {
  global rows rows_at core row_height
  lassign [lindex $rows $index] row x0 y0
  set x1 [[$row getBBox] xMax]
  set line [expr {($y0 - [$core yMin]) / $row_height}]
  foreach side {-1 1} {
    set covered 0
    foreach other [expr {[dict exists $rows_at [expr {$line + $side}]] ? [dict get $rows_at [expr {$line + $side}]] : {}}] {
      set box [[lindex $rows $other 0] getBBox]
      incr covered [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
    }
    if {$covered < $x1 - $x0} {
      return 1
    }
  }
  return 0
}
set bin [expr {100 * $dbu}]
set samples {}
set index -1
foreach entry $rows {
  lassign $entry row x0 y0 y1 site orient free
  incr index
  if {(($y0 - [$core yMin]) / ($y1 - $y0)) % 4 == 0 || [edge_row $index]} {
    set y [expr {($y0 + $y1) / 2}]
    set box [$row getBBox]
    set points [list [$box xMin] [$box xMax]]
    for {set x [expr {[$box xMin] + 10 * $dbu}]} {$x < [$box xMax]} {incr x [expr {20 * $dbu}]} {
      lappend points $x
    }
    foreach x $points {
      lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) [llength $samples]
      lappend samples [list $x $y]
    }
  }
}

# candidate points every 30 um along every fifth row, each with the sample points within the
# limit and their distances; a sample point that none reaches, in a pocket of rows between the
# lines or on a short row, becomes a candidate itself
set span [expr {int(ceil(double($reach) / $bin))}]
set candidates {}
proc add_candidate {cx cy} {
  global bins samples span bin reach candidates covers reaching
  set index [llength $candidates]
  lappend candidates [list $cx $cy]
  set reached {}
  for {set i [expr {$cx / $bin - $span}]} {$i <= $cx / $bin + $span} {incr i} {
    for {set j [expr {$cy / $bin - $span}]} {$j <= $cy / $bin + $span} {incr j} {
      if {![info exists bins($i,$j)]} continue
      foreach sample $bins($i,$j) {
        lassign [lindex $samples $sample] x y
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance <= $reach} {
          lappend reached $sample $distance
          set reaching($sample) 1
        }
      }
    }
  }
  set covers($index) $reached
}
foreach entry $rows {
  lassign $entry row x0 y0 y1 site orient free
  if {(($y0 - [$core yMin]) / ($y1 - $y0)) % 5 == 2} {
    for {set x [expr {$x0 + 15 * $dbu}]} {$x < [[$row getBBox] xMax] - 15 * $dbu} {incr x [expr {30 * $dbu}]} {
      if {[room $x [expr {($y0 + $y1) / 2}]]} {
        add_candidate $x [expr {($y0 + $y1) / 2}]
      }
    }
  }
}
for {set sample 0} {$sample < [llength $samples]} {incr sample} {
  if {![info exists reaching($sample)]} {
    if {![room {*}[lindex $samples $sample]]} {
      error "spare cells: no place with room for a group reaches the row point at [lmap v [lindex $samples $sample] {expr {$v / $dbu}}] um"
    }
    add_candidate {*}[lindex $samples $sample]
  }
}

# greedy cover at the target: the candidate that reaches the most points not yet reached, until all
# are; then a candidate that the later ones have made redundant goes. Returns candidate indices
proc cover {radius} {
  global covers candidates samples
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set gain($index) 0
    foreach {sample distance} $covers($index) {
      if {$distance <= $radius} {
        incr gain($index)
        lappend by($sample) $index
      }
    }
  }
  set chosen {}
  set left [llength $samples]
  while {$left > 0} {
    set best 0
    foreach index [array names gain] {
      if {$gain($index) > $best} {
        set best $gain($index)
        set choice $index
      }
    }
    if {!$best} {
      return ""
    }
    lappend chosen $choice
    foreach {sample distance} $covers($choice) {
      if {$distance > $radius || [info exists done($sample)]} continue
      set done($sample) 1
      incr left -1
      foreach other $by($sample) {
        incr gain($other) -1
      }
    }
  }
  foreach index $chosen {
    foreach {sample distance} $covers($index) {
      if {$distance <= $radius} {
        incr count($sample)
      }
    }
  }
  set kept {}
  foreach index $chosen {
    set needed 0
    foreach {sample distance} $covers($index) {
      if {$distance <= $radius && $count($sample) < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $index
    } else {
      foreach {sample distance} $covers($index) {
        if {$distance <= $radius} {
          incr count($sample) -1
        }
      }
    }
  }
  return $kept
}
set chosen [cover $target]
if {$chosen eq ""} {
  error "spare cells: no cover of the rows within [expr {$target / $dbu}] um"
}
puts "spare cells: the greedy cover needs [llength $chosen] groups"

# local search on the cover: a pair of centres that one candidate can replace gives way to it, and
# between such passes every centre moves to the candidate that covers the points that only it
# covers and the most points in all, which opens further pairs; it ends after 30 rounds without gain
for {set index 0} {$index < [llength $candidates]} {incr index} {
  lassign [lindex $candidates $index] x y
  lappend candidate_bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
  set size($index) 0
  foreach {sample distance} $covers($index) {
    if {$distance <= $target} {
      incr size($index)
    }
  }
}
foreach index $chosen {
  foreach {sample distance} $covers($index) {
    if {$distance <= $target} {
      incr count($sample)
    }
  }
}
proc reaches {candidate sample} {
  global candidates samples target
  lassign [lindex $candidates $candidate] cx cy
  lassign [lindex $samples $sample] x y
  return [expr {hypot($x - $cx, $y - $cy) <= $target}]
}
# the candidates other than the chosen that reach every point of a list
proc replacements {points chosen} {
  global candidates candidate_bins samples bin target
  lassign [lindex $samples [lindex $points 0]] x y
  set span [expr {int(ceil(double($target) / $bin))}]
  set found {}
  for {set i [expr {$x / $bin - $span}]} {$i <= $x / $bin + $span} {incr i} {
    for {set j [expr {$y / $bin - $span}]} {$j <= $y / $bin + $span} {incr j} {
      if {![info exists candidate_bins($i,$j)]} continue
      foreach candidate $candidate_bins($i,$j) {
        if {$candidate in $chosen} continue
        set all 1
        foreach point $points {
          if {![reaches $candidate $point]} {
            set all 0
            break
          }
        }
        if {$all} {
          lappend found $candidate
        }
      }
    }
  }
  return $found
}
proc exchange {old new} {
  global covers count target chosen
  foreach index $old {
    foreach {sample distance} $covers($index) {
      if {$distance <= $target} {
        incr count($sample) -1
      }
    }
    set chosen [lsearch -all -inline -not -exact $chosen $index]
  }
  foreach index $new {
    foreach {sample distance} $covers($index) {
      if {$distance <= $target} {
        incr count($sample)
      }
    }
    lappend chosen $index
  }
}
proc merge_pair {} {
  global chosen candidates covers count target
  foreach first $chosen {
    lassign [lindex $candidates $first] ax ay
    foreach second $chosen {
      if {$second <= $first} continue
      lassign [lindex $candidates $second] bx by
      if {hypot($ax - $bx, $ay - $by) > 2 * $target} continue
      set only {}
      foreach index [list $first $second] {
        foreach {sample distance} $covers($index) {
          if {$distance > $target} continue
          set mine [expr {[reaches $first $sample] + [reaches $second $sample]}]
          if {$count($sample) == $mine && $sample ni $only} {
            lappend only $sample
          }
        }
      }
      if {![llength $only]} continue
      set found [replacements $only $chosen]
      if {[llength $found]} {
        exchange [list $first $second] [list [lindex $found 0]]
        return 1
      }
    }
  }
  return 0
}
while {[merge_pair]} {}
set smallest [llength $chosen]
set stalled 0
for {set round 0} {$round < 100 && $stalled < 30} {incr round} {
  foreach index $chosen {
    set only {}
    foreach {sample distance} $covers($index) {
      if {$distance <= $target && $count($sample) == 1} {
        lappend only $sample
      }
    }
    if {![llength $only]} continue
    set best ""
    foreach candidate [replacements $only $chosen] {
      if {$best eq "" || $size($candidate) > $size($best)} {
        set best $candidate
      }
    }
    if {$best ne ""} {
      exchange [list $index] [list $best]
    }
  }
  while {[merge_pair]} {}
  if {[llength $chosen] < $smallest} {
    set smallest [llength $chosen]
    set stalled 0
  } else {
    incr stalled
  }
}
set centres [lmap index $chosen {lindex $candidates $index}]
puts [format "spare cells: the rows need %d groups to lie within %.0f um of one" [llength $centres] [expr {double($target) / $dbu}]]
if {[llength $centres] > [dict size $groups]} {
  error "spare cells: [dict size $groups] groups, but [llength $centres] are needed to bring every row within [expr {$target / $dbu}] um of one"
}

# each sample point's nearest centre; returns the largest distance from a point to its centre. A
# centre looks only this far, so a point beyond it counts as out of reach
set search [expr {$target + 200 * $dbu}]
proc assign {centres} {
  global samples bins bin search near
  set far 1e12
  array unset near
  set span [expr {int(ceil(double($search) / $bin))}]
  foreach centre $centres {
    lassign $centre cx cy
    for {set i [expr {$cx / $bin - $span}]} {$i <= $cx / $bin + $span} {incr i} {
      for {set j [expr {$cy / $bin - $span}]} {$j <= $cy / $bin + $span} {incr j} {
        if {![info exists bins($i,$j)]} continue
        foreach sample $bins($i,$j) {
          lassign [lindex $samples $sample] x y
          set distance [expr {hypot($x - $cx, $y - $cy)}]
          if {![info exists near($sample)] || $distance < $near($sample)} {
            set near($sample) $distance
          }
        }
      }
    }
  }
  set worst 0.0
  for {set sample 0} {$sample < [llength $samples]} {incr sample} {
    if {![info exists near($sample)]} {
      return $far
    }
    set worst [expr {max($worst, $near($sample))}]
  }
  return $worst
}

# groups beyond the cover go to the candidate nearest to the point where the cover is thinnest
while {[llength $centres] < [dict size $groups]} {
  assign $centres
  set worst -1
  foreach {sample distance} [array get near] {
    if {$distance > $worst} {
      set worst $distance
      lassign [lindex $samples $sample] x y
    }
  }
  set best ""
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $candidates $index] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {[lindex $candidates $index] ni $centres && ($best eq "" || $distance < $best)} {
      set best $distance
      set point [lindex $candidates $index]
    }
  }
  lappend centres $point
}

# the cells of a group go one by one, widest first, into the free space nearest its point within
# that window, so a group takes a few spans on neighbouring rows. Each cell's place is taken out of
# its row's free space. A cell that no clear span takes goes where the least of its width lies
# under a stack: in the east strip beside the macros a VDD and a VSS stack cross every row and leave
# 12.24 um clear at most, and the scan flop is 16.8 um wide
proc place_group {cells x y} {
  global rows rows_at core row_height dbu window
  set line [expr {($y - [$core yMin]) / $row_height}]
  set box {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach list {6 7} {
      for {set near [expr {$line - 10}]} {$near <= $line + 10} {incr near} {
        if {![dict exists $rows_at $near]} continue
        foreach index [dict get $rows_at $near] {
          lassign [lindex $rows $index] row x0 y0 y1 site orient
          set dy [expr {($y0 + $y1) / 2 - $y}]
          foreach span [lindex $rows $index $list] {
            lassign $span a b
            set start [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
            set last [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
            if {$last < $start} continue
            set want [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
            set places [list $want]
            if {$list == 7} {
              foreach column [lindex $rows $index 8] {
                lassign $column c0 c1
                lappend places [expr {$x0 + (($c1 - $x0 + $site - 1) / $site) * $site}] \
                  [expr {$x0 + (($c0 - $width - $x0) / $site) * $site}]
              }
            }
            foreach place $places {
              set at [expr {max($start, min($last, $place))}]
              if {abs($at + $width / 2 - $x) > $window} continue
              set cost [list [expr {$list == 7 ? [under_stacks $index $at [expr {$at + $width}]] : 0}] \
                [expr {hypot($at + $width / 2 - $x, $dy)}]]
              if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
                  ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best $cost
                set choice [list $index $at]
              }
            }
          }
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "spare cells: no room for [$inst getName] within 10 rows and 60 um of [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    lassign $choice index at
    lassign [lindex $rows $index] row x0 y0 y1 site orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $at $y0
    $inst setPlacementStatus FIRM
    set end [expr {$at + $width}]
    lset rows $index 6 [cut [lindex $rows $index 6] $at $end]
    lset rows $index 7 [cut [lindex $rows $index 7] $at $end]
    set box [expr {$box eq "" ? [list $at $y0 $end $y1] : [list [expr {min([lindex $box 0], $at)}] \
      [expr {min([lindex $box 1], $y0)}] [expr {max([lindex $box 2], $end)}] [expr {max([lindex $box 3], $y1)}]]}]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# groups in name order onto the points from south-west to north-east. Where free space lies on
# one side of a point only, the group's centre moves off it, so the group is placed again with its
# aim moved the other way, up to three times, and the try nearest to the point stays
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
set placed {}
set index 0
set largest_shift 0.0
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [lindex $centres $index] x y
  set cells [dict get $groups $group]
  set before $rows
  set aim [list $x $y]
  set best ""
  for {set try 0} {$try < 3} {incr try} {
    set rows $before
    if {[catch {place_group $cells {*}$aim} result]} {
      if {$try == 0} {
        error $result
      }
      set try 3
      break
    }
    lassign $result cx cy
    set shift [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $shift < $best} {
      set best $shift
      set best_aim $aim
      set best_try $try
    }
    if {$shift < 2 * $dbu} break
    set aim [list [expr {[lindex $aim 0] + $x - $cx}] [expr {[lindex $aim 1] + $y - $cy}]]
  }
  if {$best_try != min($try, 2)} {
    set rows $before
    lassign [place_group $cells {*}$best_aim] cx cy
  }
  set largest_shift [expr {max($largest_shift, $best)}]
  lappend placed [list $group [llength $cells] $cx $cy]
  incr index
}
puts [format "spare cells: a group's centre lies at most %.1f um from its point" [expr {$largest_shift / $dbu}]]

# the global placer's buffer removal and the repairs must leave the spare logic alone; the
# flops stay free because the scan stitch connects them
dict for {group cells} $groups {
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}

# cover of the placed groups from their own centres, exact over every point of every row's middle
# line, where the centres of all standard cells lie: along a row the distance to the nearest group
# is largest at a row end or where two groups are equally far, so only those points are measured
proc row_cover {centres} {
  global rows reach
  set worst 0.0
  set where {}
  foreach entry $rows {
    lassign $entry row x0 y0 y1
    set x1 [[$row getBBox] xMax]
    set y [expr {($y0 + $y1) / 2.0}]
    set near [lmap centre $centres {
      if {abs([lindex $centre 1] - $y) > 2 * $reach} continue
      set centre
    }]
    set points [list $x0 $x1]
    foreach first $near {
      lassign $first ax ay
      foreach second $near {
        lassign $second bx by
        if {$bx <= $ax} continue
        set x [expr {(($bx * $bx + ($y - $by) ** 2) - ($ax * $ax + ($y - $ay) ** 2)) / (2.0 * ($bx - $ax))}]
        if {$x > $x0 && $x < $x1} {
          lappend points $x
        }
      }
    }
    foreach x $points {
      set nearest 1e12
      foreach centre $near {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set where [list $x $y]
      }
    }
  }
  return [list $where $worst]
}
lassign [row_cover [lmap entry $placed {lrange $entry 2 3}]] point distance
puts [format "spare cells: %d groups, %d cells, every row point within %.1f um of a group (limit %.0f um)" \
  [llength $placed] $cell_count [expr {$distance / $dbu}] [expr {$reach / $dbu}]]
if {$distance > $reach} {
  error [format "spare cells: the row point at %.1f %.1f um is %.1f um from every group" \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [expr {$distance / $dbu}]]
}

# the map of the groups beside the stage's database
set map [open [file rootname $::env(STAGE_OUT)]_groups.csv w]
puts $map "group,cells,x_um,y_um"
foreach entry $placed {
  lassign $entry group group_cells x y
  set line [format "%s,%d,%.1f,%.1f" [string map {\\ {}} $group] $group_cells [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $map $line
  puts "spare cells: $line"
}
close $map

# the rest of the design is not placed yet, so the placement check covers the groups alone: each
# cell on a row and its sites, clear of the other groups and of every obstacle above
set spare {}
dict for {group cells} $groups {
  foreach inst $cells {
    set box [$inst getBBox]
    set on_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
          ([$box xMin] - [$row_box xMin]) % [$row getSpacing] == 0} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      error "spare cells: [$inst getName] is off the rows and sites"
    }
    lappend spare [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set spare [lsort -integer -index 0 $spare]
for {set i 0} {$i < [llength $spare]} {incr i} {
  lassign [lindex $spare $i] x0 y0 x1 y1 name
  for {set j [expr {$i + 1}]} {$j < [llength $spare] && [lindex $spare $j 0] < $x1} {incr j} {
    lassign [lindex $spare $j] a0 b0 a1 b1 other
    if {$b0 < $y1 && $b1 > $y0} {
      error "spare cells: $name overlaps $other"
    }
  }
  foreach obstacle $obstacles {
    lassign $obstacle a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      error "spare cells: $name overlaps a blockage or a placed cell at [expr {$a0 / $dbu}] [expr {$b0 / $dbu}] um"
    }
  }
  set covered 0
  foreach stack $stacks {
    lassign $stack a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      set covered [expr {max($covered, min($x1, $a1) - max($x0, $a0))}]
    }
  }
  if {$covered} {
    lappend under $name
    puts [format "spare cells: %s stands %.2f um under a via stack, no clear span within reach takes it" \
      [string map {\\ {}} $name] [expr {double($covered) / $dbu}]]
  }
}
puts "spare cells: [expr {[info exists under] ? [llength $under] : 0}] spare cells stand under a via stack of the grid"

write_stage

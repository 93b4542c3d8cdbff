# Strip routing use at the top
source flow/lib/setup.tcl

# Read the globally routed top
set database $::env(CHECK_DB)
puts "== strips: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# Find the strips between the partitions and the die's edges
set part_y0 ""
set part_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {niu_lane niu_engine}} continue
  set box [$inst getBBox]
  if {$part_y0 eq "" || [$box yMin] < $part_y0} {
    set part_y0 [$box yMin]
  }
  if {$part_y1 eq "" || [$box yMax] > $part_y1} {
    set part_y1 [$box yMax]
  }
}
if {$part_y0 eq ""} {
  error "no partition instance in $database"
}
set die [$block getDieArea]
set strips [list south [$die yMin] $part_y0 north $part_y1 [$die yMax]]

# Count the horizontal guides on each layer
# A guide box stands for one wire through each gcell it covers, so the
# wires that cross a vertical cut are the guides that span it.
set layers {M2 M4 M6}
set guides {}
set guide_count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set box [$guide getBox]
    if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} continue
    dict lappend guides $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    incr guide_count
  }
}
if {$guide_count == 0} {
  puts "FAIL strips: the database holds no global route guides on $layers"
  exit 1
}

# Tracks of a layer between two heights
proc tracks_between {layer y0 y1} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set count 0
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin lines step
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$origin + $line * $step}]
      if {$y > $y0 && $y < $y1} {
        incr count
      }
    }
  }
  return $count
}

# Report each strip's use at every gcell boundary
set gcell [[$block getGCellGrid] getGridX]
puts [format "%-6s %-5s %7s %9s %9s %10s" strip layer tracks "mean use" "peak use" "peak at x"]
foreach {strip y0 y1} $strips {
  foreach name $layers {
    set layer [$tech findLayer $name]
    set tracks [tracks_between $layer $y0 $y1]
    if {$tracks == 0} {
      puts "FAIL strips: no $name tracks in the $strip strip"
      incr failures
      continue
    }
    set cuts [lmap x $gcell {expr {$x > [$die xMin] && $x < [$die xMax] ? $x : [continue]}}]
    set spans [lrepeat [expr {[llength $cuts] + 1}] 0]
    foreach box [expr {[dict exists $guides $name] ? [dict get $guides $name] : {}}] {
      lassign $box bx0 bx1 by0 by1
      if {$by0 < $y0 || $by1 > $y1} continue
      set first [expr {[lsearch -sorted -integer -bisect $cuts $bx0] + 1}]
      set last [lsearch -sorted -integer -bisect $cuts [expr {$bx1 - 1}]]
      if {$last < $first} continue
      lset spans $first [expr {[lindex $spans $first] + 1}]
      lset spans [expr {$last + 1}] [expr {[lindex $spans [expr {$last + 1}]] - 1}]
    }
    set crossing 0
    set total 0
    set peak 0
    set peak_x 0
    foreach x $cuts delta [lrange $spans 0 end-1] {
      incr crossing $delta
      incr total $crossing
      if {$crossing > $peak} {
        set peak $crossing
        set peak_x $x
      }
    }
    set cuts [llength $cuts]
    set mean [expr {100.0 * $total / $cuts / $tracks}]
    set peak_use [expr {100.0 * $peak / $tracks}]
    puts [format "%-6s %-5s %7d %8.1f%% %8.1f%% %10.2f" $strip $name $tracks $mean $peak_use \
      [ord::dbu_to_microns $peak_x]]
    if {$peak > $tracks} {
      puts "FAIL strips: $name in the $strip strip needs $peak tracks of $tracks"
      incr failures
    }
  }
}

# Give the verdict
if {$failures} {
  puts "FAIL strips: $failures strip layers over their tracks"
  exit 1
}
puts "PASS strips: every strip layer within its tracks"

# Scan chain stitch by clock net

# Read the released stitch and rename its tour, which orders a segment by
# location alone. Its chain split, lockups and scan outputs stay as released.
set released [file normalize [file join [file dirname [info script]] .. .. ipp_top place_scan.tcl]]
set stream [open $released]
set stitch [read $stream]
close $stream
set header "proc scan_tour_to {flops point} {"
set at [string first $header $stitch]
if {$at < 0 || $at != [string last $header $stitch]} {
  error "scan: $released no longer defines scan_tour_to once, as this stitch expects"
}
set stitch [string replace $stitch $at [expr {$at + [string length "proc scan_tour_to"] - 1}] "proc scan_tour_by_location"]

# Split the core flops into chains by the place of their clock net
set split {[lmap inst [dict get $flops clk] {list $inst {*}[scan_point $inst]}]}
set at [string first $split $stitch]
if {$at < 0 || $at != [string last $split $stitch]} {
  error "scan: $released no longer splits the core flops as this stitch expects"
}
set stitch [string replace $stitch $at [expr {$at + [string length $split] - 1}] [string map {scan_point scan_net_point} $split]]

# Place a gated flop at the centre of its clock gate's flops, so that the
# split by columns and by height keeps each gate's flops together. Flops on
# the port's own net keep their place, since they lie all over the top.
set ::scan_net_centres {}
proc scan_net_point {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return [scan_point $inst]
  }
  set name [$net getName]
  if {![dict exists $::scan_net_centres $name]} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      set member [$iterm getInst]
      if {[string match SDFH* [[$member getMaster] getName]]} {
        lassign [scan_point $member] member_x member_y
        incr x $member_x
        incr y $member_y
        incr count
      }
    }
    dict set ::scan_net_centres $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return [dict get $::scan_net_centres $name]
}

# Order a segment one clock net at a time, towards the point where it ends.
# Before the tree is built a flop's clock net is the port's own net or a
# clock gate's output, and each gate's flops hang on a branch of their own.
# The tree is balanced, but a hop between two branches keeps the early and
# late derates of both clock paths below the point where they part, which
# pessimism removal does not give back, and those make most of its hold
# shortfall. A segment therefore crosses between nets once for each net.
set ::scan_clock_nets 0
set ::scan_segments 0
proc scan_tour_to {flops point} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  incr ::scan_segments
  incr ::scan_clock_nets [dict size $groups]

  # Take the net with a flop nearest the segment's end, tour it, and go on
  # from its first flop
  set order {}
  set here $point
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance 1e18
    dict for {net members} $groups {
      foreach inst $members {
        set distance [scan_distance $here [scan_point $inst]]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set tour [scan_tour_by_location [dict get $groups $best] $here]
    set order [concat $tour $order]
    set here [scan_point [lindex $tour 0]]
    dict unset groups $best
  }
  return $order
}

# Run the released stitch as if sourced from its own folder
set caller [info script]
info script $released
eval $stitch
info script $caller
puts "scan: $::scan_segments segments over $::scan_clock_nets clock nets, so\
  [expr {$::scan_clock_nets - $::scan_segments}] hops between clock nets inside the segments"

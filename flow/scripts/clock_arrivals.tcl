# Clock arrivals at a pin, shared by the clock-tree balancing and by scripts/clock_skew.tcl and scripts/clock_groups.tcl

# Earliest and latest arrival (ns) of a rising edge at a clock pin, per clock: {clock {early late}}
proc pin_arrivals { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
        continue
      }
      set edge [[sta::find_clock $clock] time rise]
      set time [expr { ([$path arrival] - $edge) * 1e9 }]
      if { ![dict exists $found $clock] } {
        dict set found $clock [list $time $time]
      }
      lassign [dict get $found $clock] early late
      if { $side == "min" } {
        set early [expr { min($early, $time) }]
      } else {
        set late [expr { max($late, $time) }]
      }
      dict set found $clock [list $early $late]
    }
    $paths finish
  }
  return $found
}

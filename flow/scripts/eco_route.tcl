# ============================================================================
# eco_route.tcl  The end of an ECO session's incremental global routing
# ============================================================================

# The incremental global router stops on any overflow (GRT-0116). On the
# detailed route of run T7 it found one overflowing M2 gcell while routing
# the 185 nets of 91 shift-mode hold buffers, an overflow of the kind that
# the detailed router's own passes clear. An ECO session therefore lets the
# global router finish with congestion and stops only above
# eco_overflow_limit overflowing gcells; the detailed routing that follows
# fails its stage on any marker that it leaves.
set eco_overflow_limit 10

# Ends incremental global routing and returns the total overflow that the
# router's congestion table gives. A session in which no net needs routing
# prints no table and returns 0; any other log without a table stops.
proc end_incremental_routing {} {
    tee -variable log [list global_route -end_incremental -allow_congestion -verbose]
    set total ""
    foreach line [split $log \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
            set total $count
        }
    }
    if {$total eq ""} {
        if {[regexp {rerouting (\d+) nets} $log -> nets] && $nets == 0} {
            puts "incremental global routing: no net to route"
            return 0
        }
        error "end_incremental_routing: no congestion table in the incremental global routing log"
    }
    if {$total > $::eco_overflow_limit} {
        error "end_incremental_routing: $total overflowing gcells after incremental global routing (limit $::eco_overflow_limit)"
    }
    puts "incremental global routing: $total overflowing gcells (limit $::eco_overflow_limit)"
    return $total
}

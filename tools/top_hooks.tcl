# Top-level steps that take the router's own commands, on top of pnr_hooks.tcl

# Global route that returns the overflow in tracks from the router's summary line
proc route_overflow {args} {
    utl::teeStringBegin
    global_route {*}$args
    set log [utl::teeStringEnd]
    if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $log -> edges tracks]} {
        return $tracks
    }
    return 0
}

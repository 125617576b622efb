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

# Repairs without the router's cures against switching neighbours. No limit of the
# specification asks for them, and with them repair at global route buffered 42,000 nets
# into or over the lanes (RSZ-9972) and overflowed. The setting is kept in the database.
proc repair_without_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

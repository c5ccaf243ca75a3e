# Detailed route that survives pins without access
#
# A route that starts from existing wires (a continued route, an ECO) can stop
# with DRT-1231 on a pin of a net whose wires it kept, since the router takes
# new pin access only for the pins of the nets that it routes afresh. The
# wires of every net on that pin's cell are removed and the route is run
# again. The ECO on run top_route6 stopped there on two scan-enable pins of
# unchanged flops, and after their nets were rerouted, on a data pin.
proc route_part {tag args} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error $message
        }
        foreach {-> pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$tag: pin $pin of DRT-1231 not found"
            }
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    puts "$tag: wires of [$net getName] removed for $pin"
                }
            }
        }
    }
    error "$tag: pins without access after $attempt attempts"
}

# Detailed route that survives DRT-1231. In a later session some untouched pins find no access
# point beside their own existing wires; those nets lose their wires and the route runs again.
proc detailed_route_retry {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set failed [catch {tee -variable output [list detailed_route {*}$args]} message]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        foreach {- pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "attempt $attempt: $pin has no access point, wires of [$net getName] removed"
            }
        }
    }
    error "detailed route failed four times on pins without access points"
}

# sce_top ECO: nets whose pins a new pin access moves

# The detailed router stops with DRT-1231 when a worker finds a routed net's
# pin with no access point inside the worker's box. Its pin access runs
# again at the start of every detailed route, and the ECO stage of
# build_s16 stopped that way in the router's second pass, on
# u_scatter.buffer[2326]_reg/SI, a net that the stage had not ripped up,
# with 418 cells added beside it. Such a net's old wire meets its pin at an
# access point of the final stage's pin access that the new one no longer
# gives. So the stage records each routed pin's preferred access point
# (relative to its cell, with its layer) before it changes anything, runs
# the pin access itself once the changed cells are legalized, and rips up
# every routed net with a pin whose preferred point moved, so that the
# router takes it again from the new points. The router's preferred point
# stands for the point that the wire meets; a wire that met another of the
# pin's points, which then went, is not seen here. On build_s17 this moved
# no routed pin's point, and the router still stopped with DRT-1231 twice,
# on a scan flop's SI and D pins: the cause lies elsewhere, and the stage
# rests on the later sessions of flow/top/route_eco.sh.

# Each routed signal pin's preferred access points, by pin name
proc record_access_points {} {
    set points [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set record {}
            foreach ap [$iterm getPrefAccessPoints] {
                lappend record [list {*}[$ap getPoint] [[$ap getLayer] getName]]
            }
            dict set points "[$inst getName]/[[$iterm getMTerm] getName]" $record
        }
    }
    return $points
}

# Run the pin access and rip up the routed nets whose pins' points moved
proc rip_moved_access_points {before} {
    pin_access
    set block [ord::get_db_block]
    set ripped 0
    set moved 0
    set lost 0
    dict for {name record} $before {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set now {}
        foreach ap [$iterm getPrefAccessPoints] {
            lappend now [list {*}[$ap getPoint] [[$ap getLayer] getName]]
        }
        if {$now eq $record} continue
        incr moved
        if {![llength $now]} {
            incr lost
            puts "access: $name has no preferred access point after the ECO's pin access"
        }
        odb::dbWire_destroy [$net getWire]
        incr ripped
        if {$ripped <= 20} {
            puts "access: $name moved from {$record} to {$now}; [$net getName] ripped up"
        }
    }
    puts "access: $moved routed pins have new preferred access points ($lost have none);\
          $ripped nets ripped up"
}

# The nets of pins named as the database and DRT-1231 spell them
proc pin_nets {pins} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "access: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "access: no net on $pin"
        }
        lappend nets [$iterm getNet]
    }
    return $nets
}

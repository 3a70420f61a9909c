# Layouts read from DEF and compared: the ECO's stages against release 1.1's routed layout

# Returns a dictionary of four: cells (name -> master x y orient), pins (net -> sorted connections),
# wiring (net -> sorted route segments) and use (net -> USE). The database keeps the DEF's escapes in
# its names, so they find its objects as they are.
proc read_def_layout {path {sections {COMPONENTS NETS}}} {
    set cells [dict create]
    set pins [dict create]
    set wiring [dict create]
    set use [dict create]
    set section ""
    set statement ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$section eq ""} {
            if {[regexp {^(COMPONENTS|NETS) } $line -> name] && $name in $sections} {
                set section $name
            }
            continue
        }
        if {$line eq "END $section"} {
            set section ""
            continue
        }
        append statement " " $line
        if {[string index $statement end] ne ";"} { continue }
        if {$section eq "COMPONENTS"} {
            if {![regexp {^ - (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement \
                    -> name master x y orient]} {
                error "read_def_layout: unplaced or unread component in $path: $statement"
            }
            dict set cells $name [list $master $x $y $orient]
        } else {
            if {![regexp {^ - (\S+)(.*) ;$} $statement -> name body]} {
                error "read_def_layout: unread net in $path: $statement"
            }
            set split [string first " + " $body]
            set head [expr {$split < 0 ? $body : [string range $body 0 $split]}]
            set connections {}
            foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
                lappend connections [list $instance $pin]
            }
            dict set pins $name [lsort $connections]
            dict set use $name [expr {[regexp {\+ USE (\S+)} $body -> kind] ? $kind : "SIGNAL"}]
            set route [regexp -inline {\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*} $body]
            regsub -all {\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+} [lindex $route 0] "\n" route
            dict set wiring $name [lsort [lrange [split $route "\n"] 1 end]]
        }
        set statement ""
    }
    close $channel
    if {$section ne ""} {
        error "read_def_layout: $path ends inside $section"
    }
    return [dict create cells $cells pins $pins wiring $wiring use $use]
}

# Nets whose pins were added, removed or moved since the start layout, or whose cells changed place,
# orientation or master, or whose wiring is no longer the start's; net -> reason
proc touched_nets {start current} {
    set start_cells [dict get $start cells]
    set cells [dict get $current cells]
    set start_pins [dict get $start pins]
    set start_wiring [dict get $start wiring]
    set touched [dict create]
    dict for {net connections} [dict get $current pins] {
        if {![dict exists $start_pins $net]} {
            dict set touched $net new
            continue
        }
        if {$connections ne [dict get $start_pins $net]} {
            dict set touched $net pins
            continue
        }
        foreach connection $connections {
            set instance [lindex $connection 0]
            if {$instance eq "PIN"} { continue }
            if {![dict exists $start_cells $instance] || [dict get $cells $instance] ne [dict get $start_cells $instance]} {
                dict set touched $net cells
                break
            }
        }
        if {![dict exists $touched $net] && [dict get $current wiring $net] ne [dict get $start_wiring $net]} {
            dict set touched $net wiring
        }
    }
    return $touched
}

# Nets of the start layout that are gone
proc removed_nets {start current} {
    set pins [dict get $current pins]
    return [lmap net [dict keys [dict get $start pins]] {
        if {[dict exists $pins $net]} { continue }
        set net
    }]
}

# Nets whose wiring differs from the start layout's, new nets with wiring included
proc rerouted_nets {start current} {
    set start_wiring [dict get $start wiring]
    set rerouted {}
    dict for {net route} [dict get $current wiring] {
        if {[llength $route] == 0 && ![dict exists $start_wiring $net]} { continue }
        if {![dict exists $start_wiring $net] || $route ne [dict get $start_wiring $net]} {
            lappend rerouted $net
        }
    }
    return $rerouted
}

# Cells added, removed, resized and moved between two layouts, one line each: kind, name, master,
# location in database units and orientation
proc cell_changes {before after} {
    set before_cells [dict get $before cells]
    set after_cells [dict get $after cells]
    set lines {}
    dict for {name place} $after_cells {
        lassign $place master x y orient
        if {![dict exists $before_cells $name]} {
            lappend lines [list added $name $master $x $y $orient]
            continue
        }
        lassign [dict get $before_cells $name] old_master old_x old_y old_orient
        if {$master ne $old_master} {
            lappend lines [list resized $name $master $x $y $orient $old_master]
        }
        if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
            lappend lines [list moved $name $master $x $y $orient $old_x $old_y $old_orient]
        }
    }
    dict for {name place} $before_cells {
        if {![dict exists $after_cells $name]} {
            lappend lines [list removed $name {*}$place]
        }
    }
    return $lines
}

# sce_engine abstract and timing views

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source flow/common/open.tcl
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
set source $::env(VIEW_SOURCE)
set ::clock_tree_built [expr {[file rootname $source] ni {4_place}}]
open_checkpoint $level_dir/$source

# Read a routed source's parasitics, estimate an earlier one
# A routed stage (7_, 8_, 9_) writes its SPEF after its database, and the
# views read that file. The swap's first views fell to the placement
# estimate here, which put 35 to 38 ps on the input hold arcs at every
# corner. The global-route stage gives the top its early views on placement
# parasitics with the tree's wires on its own layers, as the tree stage
# estimates them: the global route's parasitics put the engine's clock tree
# about 40 ps later than the routed block has it, and the top balanced its
# tree to that insertion delay. On the placement estimate the fifth engine's
# early insertion delay came within 3 ps of the final views' at FF and SS,
# its input hold arcs 11 to 26 ps above them at FF and its clock-to-output
# arcs 7 to 25 ps later.
if {[regexp {^[789]_} $source]} {
    set spef $level_dir/[file rootname $source].spef
    foreach scene [sta::scenes] {
        read_spef -corner $scene $spef
    }
    puts "views: read $spef"
} else {
    set_wire_rc -clock -layers $cts_wire_layers
    estimate_parasitics -placement
}

# The top's tree supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
# VIEWS_DIR names another folder for views from an earlier stage.
set views_dir $level_dir/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $views_dir/$name.lib.part

# Put the OCV derates into the input checks
# write_timing_model leaves the SDC's derates out of the setup and hold arcs
# at the inputs, and the top cannot derate a check arc. Flat timing of the
# seventh top failed hold at FF by 1.5 ps at g_engine[3].u_engine/fill_tag[0],
# where the top on this view read +16.1 ps: the view's hold arc was 113.0 ps,
# which is the internal clock path (187.0 ps derated late) and data path
# (65.4 ps derated early) without their derates; with them the arc is
# 125.3 ps. Each check arc is timed again here with the derates and no
# uncertainty (the top adds its own), and the larger of the two values is
# kept. Arrival times count from the clock edge at the clk pin, since the
# source latency is 0: hold = arrival at the pin - slack, setup = period -
# slack - arrival at the pin.
proc derate_view_checks {part path} {
    set file [open $part]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set current $pin
        } elseif {[regexp {timing_type : (setup|hold)_rising;} $line]} {
            if {$current ni $pins} { lappend pins $current }
        }
    }
    set_clock_uncertainty 0 [all_clocks]
    set period [get_property [get_clocks clk] period]
    set values {}
    foreach pin $pins {
        set port [get_ports $pin]
        foreach edge {rise fall} {
            foreach {check delay} {hold min setup max} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] != 1} {
                    error "views: no $delay path from $pin ($edge), though the model has a $check arc"
                }
                set end [lindex $ends 0]
                set arrival [get_property [lindex [get_property $end points] 0] arrival]
                set slack [get_property $end slack]
                if {$check eq "hold"} {
                    dict set values $pin,$check,$edge [expr {$arrival - $slack}]
                } else {
                    dict set values $pin,$check,$edge [expr {$period - $slack - $arrival}]
                }
            }
        }
    }
    set out {}
    set changed 0
    set largest 0.0
    set largest_pin ""
    set check ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set current $pin
            set check ""
        } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
            set check $kind
        } elseif {[regexp {timing_type :} $line]} {
            set check ""
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$template ne "scalar"} {
                error "views: $current $check $edge has a table ($template); only scalar checks are derated"
            }
            set key $current,$check,$edge
        } elseif {$check ne "" && [info exists key] && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent model]} {
            set derated [dict get $values $key]
            if {$derated > $model} {
                set shift [expr {$derated - $model}]
                if {$shift > $largest} {
                    set largest $shift
                    set largest_pin "$key"
                }
                set line [format {%svalues("%.5f");} $indent $derated]
                incr changed
            }
            unset key
        }
        lappend out $line
    }
    if {[dict size $values] != 4 * [llength $pins]} {
        error "views: [dict size $values] derated checks for [llength $pins] pins"
    }
    set file [open $path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts [format "views: %d of %d check values raised by the derates, at most %.1f ps (%s)" \
              $changed [dict size $values] $largest $largest_pin]
}
derate_view_checks $views_dir/$name.lib.part $views_dir/$name.lib
file delete $views_dir/$name.lib.part
puts "views: wrote $views_dir/$name.lib"

# Cover the outline with each obstruction
# write_abstract_lef bloats the bounding box of each layer's shapes, and that
# box grows once the block is routed in detail: in the fourth run it began
# 0.684 um from the left edge at global route and 0.211 um after detailed
# route, where the engine's own wires run, so a top built on the early
# abstract routed over them. Each obstruction rectangle becomes the whole
# outline, which no stage changes, so that the early and final abstracts are
# the same.
proc cover_outline {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "RECT  %s %s %s %s ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                     [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set in_obs 0
    set covered 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "$indent$outline"
            # One rectangle a layer is enough
            if {[lindex $out end] eq $line} continue
            incr covered
        }
        lappend out $line
    }
    if {!$covered} {
        error "views: no obstruction in $path"
    }
    set file [open $path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "views: $covered obstruction layers cover the outline"
}

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.part
    cover_outline $views_dir/$level.lef.part
    file rename -force $views_dir/$level.lef.part $views_dir/$level.lef
    puts "views: wrote $views_dir/$level.lef"
}

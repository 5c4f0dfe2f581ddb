# write_lane_abstract: the lane's LEF abstract with every obstruction
# widened to the whole die, so that it depends on the outline, the pins and
# the occupied layers only
proc write_lane_abstract {path} {
    write_abstract_lef -bloat_occupied_layers $path
    set die [[ord::get_db_block] getDieArea]
    set full [format "RECT 0 0 %.3f %.3f ;" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
    set channel [open $path]
    set lef [read $channel]
    close $channel
    set start [string first "  OBS" $lef]
    if {$start < 0} {
        error "lane_lef: the abstract of $path has no obstruction section"
    }
    set obstructions [regsub -all {RECT [^;]*;} [string range $lef $start end] $full]
    set channel [open $path w]
    puts -nonewline $channel "[string range $lef 0 [expr {$start - 1}]]$obstructions"
    close $channel
}

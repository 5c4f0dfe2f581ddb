# Names that a SPEF cannot carry back
# The tree builder names the clock gates that it clones, and their nets,
# after the gate's flat name with a plain slash, as in clone_1_regen/_4307_
# and clonenet_1_regen/_2217_. The SPEF writer writes that slash as it is,
# and the reader then takes the name for a path through a module instance
# clone_1_regen, which does not exist: in r21 the eco and final sessions
# warned STA-1650 41 times on five such names in the regenerator's clock
# tree and timed those nets with no wire at all. Such a slash is escaped
# here, as in the names that synthesis gave, in every session that writes
# or reads the stage's SPEF.
proc escape_stray_slashes {block} {
    set renamed 0
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        # the first slash that no backslash escapes
        if {![regexp -indices {(?:^|[^\\])(/)} $name -> slash]} {
            continue
        }
        set prefix [string range $name 0 [expr {[lindex $slash 0] - 1}]]
        if {[$block findModInst $prefix] ne "NULL"} {
            continue
        }
        set escaped [regsub -all {(^|[^\\])/} $name {\1\\/}]
        if {[$block findNet $escaped] ne "NULL" || [$block findInst $escaped] ne "NULL"} {
            error "names: $name cannot become $escaped, which is taken"
        }
        $object rename $escaped
        puts "names: $name renamed $escaped"
        incr renamed
    }
    return $renamed
}

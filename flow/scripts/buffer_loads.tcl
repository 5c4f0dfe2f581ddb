# One buffer ahead of a group of loads, halfway between their driver and them

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc buffer_loads {driver loads buffer} {
    lassign [pin_location $driver] dx dy
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        lassign [pin_location $load] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [expr {($dx + $sx / [llength $loads]) / 2.0}]
    set y [expr {($dy + $sy / [llength $loads]) / 2.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
    return [list $x $y]
}

# Hold buffer trim on the input ports
# Hold repair in the tree stage left chains of up to ten buffers on the
# re_data inputs with 150 ps of hold slack to spare at the fast corner,
# which then failed setup at the slow corner by up to 205 ps. Each chain is
# cut back from the port for as long as the buffers taken out leave 15 ps of
# hold slack through the chain. Later hold repair adds back what is short.
set free_inputs {clk hclk scan_en test_mode rst_n hresetn}

proc early_delay {inst} {
    set input [sta::find_pin [$inst getName]/A]
    set output [sta::find_pin [$inst getName]/Y]
    return [expr {max([pin_value $output arrival_min_rise] - [pin_value $input arrival_min_rise],
        [pin_value $output arrival_min_fall] - [pin_value $input arrival_min_fall])}]
}

set removals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $free_inputs} {
        continue
    }
    set net [$bterm getNet]

    # the chain starts behind the port buffer
    set port_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $port_loads] == 1 && [$net isDoNotTouch]} {
        set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    set chain {}
    while {[llength [set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $chain] == 0} {
        continue
    }
    set spare [expr {[pin_value [sta::find_pin [[lindex $chain end] getName]/Y] slack_min] - 15.0}]
    foreach inst $chain {
        set delay [early_delay $inst]
        if {$delay > $spare} {
            break
        }
        set spare [expr {$spare - $delay}]
        lappend removals $inst
    }
}

foreach inst $removals {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts [format "hold trim: %d hold buffers taken off the input ports, worst hold slack %.1f ps" \
    [llength $removals] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

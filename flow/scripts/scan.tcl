# Scan flop replacement and test-pin hookup

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Every DFFHQNxN becomes SDFHxN of the same Vt. SI is looped to the
# flop's own QN until the chains are stitched after global placement, so
# that every scan input has a driver and a realistic load.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $inst_name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_scan_loop]
    }
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flops replaced"

# Fine clock gates come out of synthesis with SE tied low.
set hooked 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || $net eq $scan_en} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_en
    incr hooked
}
puts "scan: $hooked clock gates joined to scan_en"

# Fine gates whose enable became constant 1
# Synthesis can fold a register's enable to 1 after the gate was inferred.
# OpenSTA passes no edge through an ICG with ENA held high, which would
# leave the flops behind it untimed, so such a gate is removed and its
# flops take the gate's input clock.
set removed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} {
        continue
    }
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set source [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach sink [$gated getITerms] {
        if {[$sink getInst] ne $inst} {
            $sink disconnect
            $sink connect $source
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    incr removed
}
puts "scan: $removed clock gates with a constant enable removed"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set tie_net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tie_net
    }
}

# Nothing may stay unscanned
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

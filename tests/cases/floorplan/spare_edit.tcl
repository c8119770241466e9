set kit $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef \
        $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram7_64x256.lef] {
    read_lef $lef
}
if {[info exists ::env(SPARE_LEFS)]} {
    foreach lef $::env(SPARE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$::env(SPARE_DEF) holds no $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Removes the spare cells and ties of one cluster, with the tie nets.
proc remove_cluster {number} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[string match spare_${number}_low_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_${number}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc data_pins {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Moves a spare's data inputs, in order, from their ties to the nets given. Inputs left over stay tied.
proc connect_inputs {spare nets} {
    foreach iterm [data_pins $spare] net $nets {
        if {$iterm eq "" || $net eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
}

# Cuts a spare into the net at a load pin, as a metal fix does. The net feeds the spare's first
# data input, further inputs take the nets given, and a new net carries the output to the load.
proc insert_spare {spare load nets} {
    connect_inputs $spare [concat [list [$load getNet]] $nets]
    set net [odb::dbNet_create [ord::get_db_block] [$spare getName]_fix]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $load disconnect
    $load connect $net
}

# SOURCE CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> number]} {
        dict lappend clusters $number $inst
    }
}
if {![dict size $clusters]} {
    error "$::env(SPARE_DEF) holds no spare cluster"
}
set first [lindex [lsort [dict keys $clusters]] 0]

# A logic gate from synthesis and the net that it drives, as a functional load and net.
set gate {}
foreach inst [$block getInsts] {
    if {[regexp {_[0-9]+_$} [$inst getName]] && [regexp {^(NAND|NOR|AOI|OAI|AND|OR)} [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    error "$::env(SPARE_DEF) holds no logic gate from synthesis"
}
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate_net [$iterm getNet]
    } elseif {[$iterm isInputSignal] && ![info exists gate_input]} {
        set gate_input $iterm
    }
}

# Two-input gates from synthesis whose inputs are driven, as loads for the used spares.
set fix_gates {}
foreach inst [$block getInsts] {
    if {![regexp {_[0-9]+_$} [$inst getName]] || ![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} continue
    if {$inst eq $gate} continue
    set driven 1
    foreach iterm [data_pins $inst] {
        set net [$iterm getNet]
        set drivers [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        foreach source [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            incr drivers [$source isOutputSignal]
        }
        if {!$drivers} {
            set driven 0
        }
    }
    if {$driven} {
        lappend fix_gates $inst
    }
    if {[llength $fix_gates] == 3} break
}
if {[llength $fix_gates] < 3} {
    error "$::env(SPARE_DEF) holds fewer than three driven two-input gates"
}
lassign [lmap inst $fix_gates {data_pins $inst}] nand_loads flop_loads inverter_loads

# EDIT
# The used cases take spares of cluster 00, which the lists in this folder name.
switch $::env(SPARE_EDIT) {
    mix {
        odb::dbInst_destroy [find_inst spare_${first}_NAND2x1_0]
    }
    ties {
        set iterm [pin_of [find_inst spare_${first}_NAND2x1_0] A]
        $iterm disconnect
        $iterm connect $gate_net
    }
    outputs {
        set net [odb::dbNet_create $block spare_${first}_INVx1_0_load]
        [pin_of [find_inst spare_${first}_INVx1_0] Y] connect $net
        $gate_input disconnect
        $gate_input connect $net
    }
    flops {
        set iterm [pin_of [find_inst spare_${first}_DFFHQNx1_0] CLK]
        $iterm disconnect
        $iterm connect [$block findNet scan_en]
    }
    flop_logic {
        # A clock from a logic gate is no branch of the tree, though the gate is not a port.
        set iterm [pin_of [find_inst spare_${first}_DFFHQNx1_0] CLK]
        $iterm disconnect
        $iterm connect $gate_net
    }
    distance {
        # Every cluster west of the core's middle goes, which leaves the west end of each unit bare.
        set core [$block getCoreArea]
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        dict for {number members} $clusters {
            set box [[lindex $members 0] getBBox]
            if {[$box xMin] < $middle} {
                remove_cluster $number
            }
        }
    }
    clusters {
        foreach number [dict keys $clusters] {
            remove_cluster $number
        }
    }
    used - used_extra - used_clock {
        insert_spare [find_inst spare_00_NAND2x1_0] [lindex $nand_loads 0] [list [[lindex $nand_loads 1] getNet]]
        insert_spare [find_inst spare_00_DFFHQNx1_0] [lindex $flop_loads 0] {}
        if {$::env(SPARE_EDIT) eq "used_extra"} {
            insert_spare [find_inst spare_00_INVx1_0] [lindex $inverter_loads 0] {}
        }
        if {$::env(SPARE_EDIT) eq "used_clock"} {
            set iterm [pin_of [find_inst spare_00_DFFHQNx1_0] CLK]
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    used_half {
        # The second input of the NAND stays on its tie.
        insert_spare [find_inst spare_00_NAND2x1_0] [lindex $nand_loads 0] {}
        insert_spare [find_inst spare_00_DFFHQNx1_0] [lindex $flop_loads 0] {}
    }
    used_open {
        connect_inputs [find_inst spare_00_NAND2x1_0] [lmap iterm $nand_loads {$iterm getNet}]
        insert_spare [find_inst spare_00_DFFHQNx1_0] [lindex $flop_loads 0] {}
    }
    default {
        error "unknown edit $::env(SPARE_EDIT)"
    }
}

write_def $::env(SPARE_OUT)

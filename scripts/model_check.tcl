# Liberty view of a routed level against its layout at one corner

set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set model_file $::env(MODEL_LIB)
set report_file $::env(REPORT_FILE)
set limit_ps $::env(LIMIT_PS)
set limit_percent $::env(LIMIT_PERCENT)
file mkdir [file dirname $report_file]

if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) ne "0"} {
    error "the model is written without port drivers, so the layout must be timed with PORT_DRIVERS=0"
}

# Liberty reader
# The view is read line by line as write_timing_model writes it. Arcs are kept by port,
# related clock and kind (setup, hold, max and min clock-to-output), each with its rise and
# fall table. Of the two clock-to-output groups of a port, the one with an sdf_cond holds
# the early times, which the comparison confirms. Any other kind of arc stops the check.
set templates {}
set arcs {}
set pin_capacitance {}
set library ""
set cell ""
set file [open $model_file]
set lines [split [read $file] \n]
close $file
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^library \((\w+)\)} $line -> library]} {
        continue
    }
    if {[regexp {^time_unit : "(.*)";} $line -> unit] && $unit ne "1ps"} {
        error "$model_file gives times in $unit, not ps"
    } elseif {[regexp {^capacitive_load_unit \((.*)\);} $line -> unit] && $unit ne "1,fF"} {
        error "$model_file gives loads in $unit, not fF"
    } elseif {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
        dict set templates $template {}
    } elseif {[regexp {^variable_(\d) : (\w+);} $line -> axis variable]} {
        dict set templates $template variable_$axis $variable
    } elseif {[regexp {^index_(\d)\("([^"]*)"\);} $line -> axis values]} {
        if {[info exists pin]} {
            error "$model_file line [expr {$index + 1}]: a table with its own index"
        }
        dict set templates $template index_$axis [split $values ,]
    } elseif {[regexp {^cell \("(\w+)"\)} $line -> cell]} {
        continue
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
        continue
    } elseif {[regexp {^capacitance : ([-0-9.]+);} $line -> capacitance] && [info exists pin]} {
        dict set pin_capacitance $pin $capacitance
    } elseif {$line eq "timing() \{"} {
        set related ""
        set type ""
        set early 0
        set tables {}
    } elseif {[regexp {^related_pin : "(\w+)";} $line -> related]} {
        continue
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        continue
    } elseif {[regexp {^sdf_cond : } $line]} {
        set early 1
    } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$} $line -> table template]} {
        set text ""
        while {[incr index] < $count} {
            set part [string trim [lindex $lines $index]]
            if {$part eq "\}"} {
                break
            }
            append text $part
        }
        if {![regexp {^values\((.*)\);$} $text -> values]} {
            error "$model_file line [expr {$index + 1}]: table $table of $pin without values"
        }
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} $values] {
            lappend rows [split [string trim $row \"] ,]
        }
        dict set tables $table [list $template $rows]
    } elseif {$line eq "\}" && [info exists tables]} {
        # End of a timing group; the clock pin's own groups are not compared
        set kinds {setup_rising setup hold_rising hold rising_edge max}
        if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
            set kind ""
        } elseif {[dict exists $kinds $type]} {
            set kind [dict get $kinds $type]
        } else {
            error "arc $type of $pin from $related is not compared by this check"
        }
        if {$type eq "rising_edge" && $early} {
            set kind min
        }
        if {$kind ne ""} {
            set edges [expr {$type eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
            foreach table $edges edge {rise fall} {
                if {![dict exists $tables $table]} {
                    error "arc $kind of $pin from $related has no $table"
                }
                dict set arcs [list $pin $related $kind] $edge [dict get $tables $table]
            }
        }
        unset tables
    }
}
if {$cell ne $design || $library ne "${design}_$corner"} {
    error "$model_file holds cell $cell of library $library, not $design at $corner"
}

# Table value at an operating point, linear between indices and beyond the last
proc bracket {indices value} {
    set last [expr {[llength $indices] - 1}]
    if {$last == 0} {
        return {0 0 0.0}
    }
    set low 0
    while {$low < $last - 1 && $value > [lindex $indices $low+1]} {
        incr low
    }
    set x0 [lindex $indices $low]
    set x1 [lindex $indices $low+1]
    list $low [expr {$low + 1}] [expr {($value - $x0) / double($x1 - $x0)}]
}

proc table_value {table point} {
    lassign $table template rows
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set axes {}
    foreach axis {1 2} {
        if {![dict exists $::templates $template variable_$axis]} {
            break
        }
        set variable [dict get $::templates $template variable_$axis]
        if {![dict exists $point $variable]} {
            error "no operating point for $variable"
        }
        lappend axes [bracket [dict get $::templates $template index_$axis] [dict get $point $variable]]
    }
    lassign [lindex $axes 0] a b f
    if {[llength $axes] == 1} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $a] + $f * ([lindex $row $b] - [lindex $row $a])}]
    }
    lassign [lindex $axes 1] c d g
    set low [expr {[lindex $rows $a $c] + $g * ([lindex $rows $a $d] - [lindex $rows $a $c])}]
    set high [expr {[lindex $rows $b $c] + $g * ([lindex $rows $b $d] - [lindex $rows $b $c])}]
    expr {$low + $f * ($high - $low)}
}

# Routed netlist and parasitics, with the partitions by their Liberty view of this corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set block_libs [string map [list _SS.lib _$corner.lib] $::env(BLOCK_LIBS)]
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $block_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Functional constraints as sign-off reads them at this corner, without port drivers
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set clock_port {}
foreach clock [all_clocks] {
    dict set clock_port [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
}
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Data delay of a path from its first point to its last, in ps
proc data_delay {path_end} {
    set points [get_property $path_end points]
    expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# Arrival at an output from the launching clock's rising edge; later edges are refused
proc output_arrival {path_end} {
    set clock [$path_end source_clk]
    set points [get_property $path_end points]
    set edge [ps [lindex [$clock waveform] 0]]
    if {[get_property [lindex $points 0] arrival] - $edge >= [ps [$clock period]]} {
        error "a path to [get_full_name [$path_end pin]] starts after the first edge of [get_name $clock]"
    }
    expr {[get_property [lindex $points end] arrival] - $edge}
}

proc port_load {port} {
    with_output_to_variable text {report_net $port}
    if {![regexp "\n *[regsub -all {[][]} $port {\\\0}] output port pin (\[-0-9.\]+)" $text -> load]} {
        error "no external load found for $port"
    }
    return $load
}

# Sign-off's own reading
# Which input arcs the constraints time as register checks, bound by a path delay, or leave
# out, and the clock-to-output arrivals with the derates.
set signoff {}
foreach port $inputs {
    foreach side {max min} {
        set kind [dict get {max setup min hold} $side]
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side \
                -group_path_count 50 -endpoint_path_count 1] {
            if {[$path_end target_clk] eq "NULL"} {
                continue
            }
            set key [list $port [dict get $clock_port [get_name [$path_end target_clk]]] $kind]
            set how [expr {[$path_end is_check] ? "check" : ([$path_end is_path_delay] ? "path delay" : "other")}]
            if {![dict exists $signoff $key] || $how ni [dict get $signoff $key]} {
                dict lappend signoff $key $how
            }
        }
    }
}
set derated {}
foreach port $outputs {
    foreach side {max min} {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                    -group_path_count 10 -endpoint_path_count 10] {
                set key [list $port [dict get $clock_port [get_name [$path_end source_clk]]] $side]
                set time [output_arrival $path_end]
                if {[dict exists $derated $key $edge]} {
                    set time [tcl::mathfunc::$side $time [dict get $derated $key $edge]]
                }
                dict set derated $key $edge $time
            }
        }
    }
}

# The model's reading
# write_timing_model starts every input path at no clock, so exceptions from a clock never
# apply to it, and it leaves out exceptions with -to. Path delays from a port do
# not bound an arc either: the path is checked at its register like any other. Only false
# paths from a port stay. Each setup arc is the worst data delay from the port with the
# derates, less the capture clock's early latency, plus the setup time; each hold arc is the
# late latency, less the early data delay, plus the hold time. Uncertainty is not in either.
# The tables run over the slews at the clock and data ports, which are 0 here.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -setup -from [all_inputs -no_clocks]

set layout {}
set points {}
foreach port $inputs {
    foreach side {max min} {
        set kind [dict get {max setup min hold} $side]
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                    -group_path_count 20 -endpoint_path_count 1] {
                if {[$path_end target_clk] eq "NULL"} {
                    continue
                }
                set clock [dict get $clock_port [get_name [$path_end target_clk]]]
                set key [list $port $clock [expr {[$path_end is_check] ? $kind : "other"}]]
                set latency [ps [$path_end target_clk_delay]]
                set margin [ps [$path_end margin]]
                if {$side eq "max"} {
                    set time [expr {[data_delay $path_end] - $latency + $margin}]
                } else {
                    set time [expr {$latency - [data_delay $path_end] + $margin}]
                }
                if {[dict exists $layout $key $edge]} {
                    set time [expr {max($time, [dict get $layout $key $edge])}]
                }
                dict set layout $key $edge $time
                dict set points $key $edge [dict create \
                    related_pin_transition [get_property [get_ports $clock] slew_${side}_rise] \
                    constrained_pin_transition [get_property [get_ports $port] slew_${side}_$edge]]
            }
        }
    }
}

# Clock-to-output arcs carry no derates: the model's tables give the nominal delay from the
# clock port to the output, early and late, and a chip that times through the view applies
# its own derates to them. The layout is timed the same way here. The load axis counts the
# output pin's own capacitance in the view as well as the external load.
unset_timing_derate
foreach port $outputs {
    if {![dict exists $pin_capacitance $port]} {
        error "$model_file gives no capacitance for $port"
    }
    set load [expr {[port_load $port] + [dict get $pin_capacitance $port]}]
    foreach side {max min} {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                    -group_path_count 10 -endpoint_path_count 10] {
                set clock [dict get $clock_port [get_name [$path_end source_clk]]]
                set key [list $port $clock $side]
                set time [output_arrival $path_end]
                if {[dict exists $layout $key $edge]} {
                    set time [tcl::mathfunc::$side $time [dict get $layout $key $edge]]
                }
                dict set layout $key $edge $time
                dict set points $key $edge [dict create \
                    input_net_transition [get_property [get_ports $clock] slew_${side}_rise] \
                    total_output_net_capacitance $load]
            }
        }
    }
}

# Comparison, one line a port and arc
set keys [lsort -unique [concat [dict keys $arcs] [dict keys $layout]]]
set modelled {}
set lines {}
lappend lines "Liberty view $model_file against the layout of $design at $corner, constraints [file tail $::env(SDC_FILE)] func"
lappend lines "Limit: $limit_ps ps or $limit_percent% of the layout's value, whichever is larger"
lappend lines [format "%-18s %-9s %-5s %9s %9s %9s %9s %7s %6s  %-4s  %s" \
    port clock arc "model r" "layout r" "model f" "layout f" "diff" limit verdict sign-off]
set compared 0
set failed 0
set unmatched 0
set worst 0.0
set worst_line ""
set otherwise {}
set gap {max 0.0 min 0.0}
foreach key $keys {
    lassign $key port clock kind
    set fields {}
    set diff ""
    set allowed ""
    set verdict PASS
    foreach edge {rise fall} {
        set model "-"
        set timed "-"
        if {[dict exists $arcs $key $edge] && [dict exists $points $key $edge]} {
            set model [table_value [dict get $arcs $key $edge] [dict get $points $key $edge]]
            dict set modelled $key $edge $model
        } elseif {[dict exists $arcs $key $edge]} {
            lassign [dict get $arcs $key $edge] template rows
            set model [lindex $rows 0 0]
        }
        if {[dict exists $layout $key $edge]} {
            set timed [dict get $layout $key $edge]
        }
        if {$model eq "-" || $timed eq "-"} {
            set verdict FAIL
        } else {
            set delta [expr {abs($model - $timed)}]
            set bound [expr {max($limit_ps, $limit_percent / 100.0 * abs($timed))}]
            if {$diff eq "" || $delta > $diff} {
                set diff $delta
                set allowed $bound
            }
            if {$delta > $bound} {
                set verdict FAIL
            }
        }
        foreach value [list $model $timed] {
            if {$value ne "-"} {
                set value [format %.2f $value]
            }
            lappend fields $value
        }
    }
    if {$kind in {setup hold}} {
        set how [expr {[dict exists $signoff $key] ? [join [dict get $signoff $key] ", "] : "not timed"}]
        if {$how ne "check"} {
            lappend otherwise "$port $clock $kind: $how"
        }
    } elseif {[dict exists $derated $key]} {
        set how [format "derated %.2f %.2f" [dict get $derated $key rise] [dict get $derated $key fall]]
        foreach edge {rise fall} {
            if {[dict exists $layout $key $edge]} {
                set shift [expr {abs([dict get $derated $key $edge] - [dict get $layout $key $edge])}]
                dict set gap $kind [expr {max([dict get $gap $kind], $shift)}]
            }
        }
    } else {
        set how "not timed"
    }
    if {$diff eq ""} {
        incr unmatched
        set text [format "%-18s %-9s %-5s %9s %9s %9s %9s %7s %6s  %-4s  %s" $port $clock $kind {*}$fields - - $verdict $how]
    } else {
        incr compared
        set text [format "%-18s %-9s %-5s %9s %9s %9s %9s %7.2f %6.2f  %-4s  %s" $port $clock $kind {*}$fields $diff $allowed $verdict $how]
        if {$diff > $worst} {
            set worst $diff
            set worst_line $text
        }
    }
    if {$verdict eq "FAIL"} {
        incr failed
    }
    lappend lines $text
}

# The early clock-to-output group must not be later than the late one
dict for {key edges} $modelled {
    lassign $key port clock kind
    set late [list $port $clock max]
    if {$kind ne "min" || ![dict exists $modelled $late]} {
        continue
    }
    dict for {edge time} $edges {
        if {[dict exists $modelled $late $edge] && $time > [dict get $modelled $late $edge] + 1e-6} {
            error "the early clock-to-output arc of $port ($edge) is later than the late one"
        }
    }
}

# Summary
lappend lines "Arcs compared: $compared, beyond the limit or without a counterpart: $failed ($unmatched without a counterpart)"
lappend lines [format "Largest difference: %.2f ps, %s" $worst [join [lrange [regexp -all -inline {\S+} $worst_line] 0 2]]]
lappend lines [format "Clock-to-output with sign-off's derates: up to %.2f ps later (max) and %.2f ps earlier (min) than the view" \
    [dict get $gap max] [dict get $gap min]]
lappend lines "Arcs of the view that sign-off's constraints time otherwise: [llength $otherwise]"
foreach item $otherwise {
    lappend lines "  $item"
}
set verdict [expr {$failed || !$compared ? "FAIL" : "PASS"}]
lappend lines "MODEL CHECK $verdict $design $corner"

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$verdict ne "PASS"} {
    exit 1
}

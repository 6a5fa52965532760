# Instance and net power of a sign-off run in the timer, for checks/power_breakdown.py

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "$path is missing" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_table {path header rows} {
    set file [open $path.part w]
    puts $file [join $header \t]
    foreach row $rows { puts $file [join $row \t] }
    close $file
    file rename -force $path.part $path
}

if {[catch {
    set run [file normalize $::env(POWER_RUN)]
    set layout $::env(POWER_LAYOUT)
    set out $::env(POWER_OUT)
    set pass $::env(POWER_PASS)
    if {$pass ni {full clock}} { fail "POWER_PASS is $pass, not full or clock" }
    file mkdir $out

    # Libraries of the command's power run
    # A copied run still names the libraries of its own folder in the original place, so
    # those paths are taken from the copy.
    set script [read_text $run/power/power.tcl]
    if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} { fail "$run/power/power.tcl names no libraries" }
    if {![regexp {set ::so::here "([^"]*)"} $script -> here]} { fail "$run/power/power.tcl names no folder" }
    set recorded [file dirname $here]
    foreach lib $libs {
        if {![file exists $lib] && [string first $recorded/ $lib] == 0} {
            set lib $run/[string range $lib [string length $recorded/] end]
        }
        if {![file readable $lib]} { fail "library $lib is missing" }
        read_liberty $lib
    }

    # Layout
    read_lef $layout/tech.lef
    foreach name [split [string trim [read_text $layout/lefs.txt]] \n] { read_lef $layout/$name }
    read_def $layout/final.def

    # Parasitics
    set spef $run/parasitics/TT.spef
    if {![file readable $spef]} { fail "$spef is missing" }
    set file [open $spef]
    set head [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} { fail "$spef has no DIVIDER line in its header" }
    if {$divider ne "/"} { fail "$spef divides names with $divider, which this script can't read" }
    read_spef $spef

    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $run/power/ports.sdc

    # Activity
    # The activity file calls sta::set_power_pin_activity, which not every build of the
    # timer has. set_power_activity sets the same, with the density per nanosecond.
    # In the clock pass every pin of a register or register file stands still but its
    # clock pins, so its internal power is what the clock pins alone draw. We zero the
    # pins while the file is read, because once the power has been asked for, every
    # change makes the timer spread all activity anew (about 0.2 s a pin).
    set still {}
    if {$pass eq "clock"} {
        foreach inst [get_cells * -filter "is_sequential || is_memory"] {
            if {[get_property $inst is_clock_gate]} continue
            foreach pin [get_pins -quiet -of_objects $inst] {
                set port [get_property $pin liberty_port]
                if {$port ne "" && ![get_property $port is_clock]} { dict set still [get_full_name $pin] 1 }
            }
        }
    }
    set ::set_pins 0
    proc sta::set_power_pin_activity {pin density duty} {
        global still
        if {[dict exists $still [get_full_name $pin]]} { set density 0 }
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr ::set_pins
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    namespace eval ::so {}
    source [file normalize $run/activity/activity.tcl]
    if {$::set_pins == 0} { fail "$run/activity/activity.tcl set no pin" }

    # Instance power
    set scene [sta::cmd_scene]
    set block [ord::get_db_block]
    set rows {}
    foreach inst [sta::network_leaf_instances] {
        set name [get_full_name $inst]
        set row [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
        if {$pass eq "full"} {
            set master [[$block findInst $name] getMaster]
            set flags {}
            foreach flag {is_sequential is_clock_gate is_memory is_macro is_buffer is_inverter} {
                if {[get_property $inst $flag]} { lappend flags [string range $flag 3 end] }
            }
            lappend row [$master getType] [join $flags ,]
        }
        lappend rows $row
    }
    set header {instance cell internal_w switching_w leakage_w total_w}
    if {$pass eq "full"} { lappend header lef_class flags }
    write_table $out/instances_$pass.tsv $header $rows
    set summary [list "instances [llength $rows] pins $::set_pins still [dict size $still]"]

    if {$pass eq "full"} {
        # Clock networks
        # The power run has no clocks, so the mode's are taken from its SDC once the
        # power is written. A cell is in a clock network when a clock reaches one of its
        # inputs from the clock's source. The walk stops at registers, register files and
        # other blocks. It can't take the timer's own clock network, because the register
        # files' model passes the clock on to the read data through a combinational arc.
        set clocks 0
        set lines [split [string map {"\\\n" " "} [read_text $run/power/mode.sdc]] \n]
        foreach line $lines {
            if {[regexp {^create_(generated_)?clock } $line]} {
                eval $line
                incr clocks
            }
        }
        if {$clocks == 0} { fail "$run/power/mode.sdc creates no clock" }
        set network {}
        foreach clock [all_clocks] {
            set name [get_property $clock name]
            set queue [get_property $clock sources]
            set seen {}
            while {[llength $queue]} {
                set queue [lassign $queue driver]
                foreach net [get_nets -quiet -of_objects $driver] {
                    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                        set inst [get_property $load instance]
                        set cell [get_full_name $inst]
                        if {[dict exists $seen $cell]} continue
                        dict set seen $cell 1
                        if {[get_property $inst is_memory] || [get_property $inst is_macro]} continue
                        if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} continue
                        dict lappend network [string map {\\ {}} $cell] $name
                        lappend queue {*}[get_pins -quiet -of_objects $inst -filter "direction==output"]
                    }
                }
            }
        }
        set rows {}
        dict for {cell names} $network { lappend rows [list $cell [join $names ,]] }
        write_table $out/clock_cells.tsv {instance clocks} $rows
        lappend summary "clocks [lmap clock [all_clocks] { get_property $clock name }] cells [llength $rows]"

        # Nets with their drivers and capacitance in pF, that of register files' pins apart
        set rows {}
        foreach net [get_nets *] {
            set drivers {}
            set memory 0.0
            foreach pin [get_pins -quiet -of_objects $net] {
                set direction [get_property $pin direction]
                if {$direction in {output inout}} { lappend drivers [get_full_name $pin] }
                if {$direction ne "output" && [get_property [get_property $pin instance] is_memory]} {
                    set memory [expr {$memory + [get_property [get_property $pin liberty_port] capacitance]}]
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] in {input inout}} { lappend drivers [get_full_name $port] }
            }
            lappend rows [list [string map {\\ {}} [get_full_name $net]] [string map {\\ {}} [join $drivers ,]] \
                [get_property $net pin_capacitance] [get_property $net wire_capacitance] $memory]
        }
        write_table $out/nets.tsv {net drivers pin_capacitance_pf wire_capacitance_pf memory_capacitance_pf} $rows
        lappend summary "nets [llength $rows]"
    }

    set file [open $out/finished_$pass.txt w]
    puts $file [join $summary \n]
    close $file
    puts [join $summary \n]
} message]} {
    fail $message
}
puts "POWER PASS $pass FINISHED"

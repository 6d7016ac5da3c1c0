# ============================================================================
# sdc_timing.tcl : one corner's constraints as a timer reads them
# ============================================================================

# Netlist, parasitics and Liberty of one corner
# The mean-arrival procedure leaves the macros' clock pins out only where it
# finds OpenROAD's database, as in sign-off's sessions, so a source file is
# read in OpenROAD with the LEF of every master.
if {[info exists ::env(SDC_LEF)]} {
    suppress_message STA 1212
    foreach lef $::env(SDC_LEF) { read_lef $lef }
} else {
    suppress_msg 1212
}
foreach library $::env(SDC_LIBERTY) { read_liberty $library }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)

# Constraints
# A source file asks the sign-off tool's procedure for the register clock
# pin at the mean arrival, so it is read as sign-off reads it: from the
# project's root, with the tree counted as built, the clocks then
# propagated, and the parasitics read again, since the reduced net models
# kept from the procedure's timing miss any later load. A delivered file is
# read alone, as any timer would.
if {$::env(SDC_SESSION) eq "source"} {
    set clock_tree_built 1
}
puts "sdc_timing: read begin"
if {$::env(SDC_SESSION) eq "source"} {
    set read_failed [catch {uplevel #0 [list source $::env(SDC_FILE)]} message]
} else {
    set read_failed [catch {read_sdc $::env(SDC_FILE)} message]
}
if {$read_failed} { puts "sdc_timing: read error: $message" }
puts "sdc_timing: read end"
if {$::env(SDC_SESSION) eq "source"} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    read_spef $::env(SDC_SPEF)
}

# Ports without a delay
check_setup -verbose -no_input_delay -no_output_delay

# Worst setup and hold slack of each port group
# A group is a bus or a single port, the clock sources aside. Its slack is
# the worst of the paths that start at its inputs or end at its outputs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        puts "sdc_timing: clock [get_property $clock name] [get_full_name $source]"
    }
}
set groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend groups $bus $port
}
foreach bus [lsort [dict keys $groups]] {
    set ports [dict get $groups $bus]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach delay {max min} {
        set slack none
        foreach path_end [find_timing_paths $side $ports -path_delay $delay] {
            set value [get_property $path_end slack]
            if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        lappend worst $slack
    }
    puts "sdc_timing: group $bus $direction [llength $ports] [join $worst { }]"
}

# The constraints as read, in the Liberty's units
with_output_to_variable units { report_units }
regexp {time 1(\S+)} $units -> time_unit
regexp {capacitance 1(\S+)} $units -> capacitance_unit
puts "sdc_timing: units -time $time_unit -capacitance $capacitance_unit"
write_sdc -no_timestamp $::env(SDC_OUT)
puts "sdc_timing: written $::env(SDC_OUT)"
if {$read_failed} { exit 1 }

# ============================================================================
# paths.tcl : worst paths through the logic that the ECO changes
# ============================================================================
# One corner a session. Reads the Liberty list of a sign-off run's timing
# session at that corner, a routed database with sign-off's extraction at
# that corner, and a delivered SDC of the functional mode. Prints one line
# a group of endpoints, "PATH label kind slack end", with "none" for a group
# that has no endpoint in the database (new logic, before the ECO), then the
# block's worst slack. Setup is read at SS and hold at FF.
#
#   PATHS_TIMING  sign-off run's timing folder of the corner (func/CORNER)
#   PATHS_ODB     routed database
#   PATHS_SPEF    sign-off's parasitics of the corner
#   PATHS_SDC     functional SDC of the corner
#   PATHS_CORNER  SS or FF

foreach name {PATHS_TIMING PATHS_ODB PATHS_SPEF PATHS_SDC PATHS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "paths: $name is not set"
        exit 1
    }
}
set corner $::env(PATHS_CORNER)
if {$corner ni {SS FF}} {
    puts "paths: corner $corner is neither SS nor FF"
    exit 1
}

# The sign-off session's own Liberty list
set session $::env(PATHS_TIMING)/sta.tcl
set lines [split [exec grep {^set ::so::libs } $session] \n]
if {[llength $lines] != 1} {
    puts "paths: no single Liberty list in $session"
    exit 1
}
namespace eval ::so {}
eval [lindex $lines 0]
foreach lib $::so::libs { read_liberty $lib }

read_db $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
read_sdc $::env(PATHS_SDC)

set kind [expr {$corner eq "FF" ? "min" : "max"}]
# Label, instance pattern, and the regular expression that the instance's
# name must match (freq's flip-flops share their prefix with freq_word,
# freq_integ and freq_limit).
set groups {
    freq_word_ports   freq_word*                          {}
    fint_d            u_strip.u_loop_filter.fint*         {}
    freq_d            u_strip.u_loop_filter.freq*         {\.freq\\?\[}
    response_data_d   u_strip.u_registers.response_data*   {}
    response_header_d u_strip.u_registers.response_header* {}
    word_d            u_strip.u_loop_filter.freq_word*    {}
    freq_limit_d      u_strip.u_registers.freq_limit*     {}
    limited_d         u_strip.u_loop_filter.limited*      {}
}
foreach {label pattern match} $groups {
    if {$label eq "freq_word_ports"} {
        set pins [get_ports -quiet $pattern]
    } else {
        set pins {}
        foreach cell [get_cells -quiet $pattern] {
            if {$match ne "" && ![regexp $match [get_full_name $cell]]} continue
            set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
            if {[llength $pin]} { lappend pins {*}$pin }
        }
    }
    if {![llength $pins]} {
        puts [format "PATH %-18s %s none" $label $kind]
        continue
    }
    set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "PATH %-18s %s untimed" $label $kind]
        continue
    }
    set path [lindex $paths 0]
    puts [format "PATH %-18s %s %.2f %s" $label $kind [expr {[$path slack] * 1e12}] \
        [get_full_name [$path pin]]]
}
set worst [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
puts [format "PATH %-18s %s %.2f %s" whole_block $kind [expr {[$worst slack] * 1e12}] \
    [get_full_name [$worst pin]]]

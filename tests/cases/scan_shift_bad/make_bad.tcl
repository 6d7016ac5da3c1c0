# ============================================================================
# make_bad.tcl : tile netlist with three scan chain defects
# ============================================================================
# Usage: tclsh make_bad.tcl GOOD_NETLIST CHAIN_ORDER BAD_NETLIST
# CHAIN_ORDER is the order.txt that the scan shift check wrote for the good
# netlist. Chain 0 is left intact and must still pass.

lassign $argv good_path order_path bad_path

set file [open $good_path]
set text [read $file]
close $file

# Flop names by chain and position
set flops [dict create]
set file [open $order_path]
while {[gets $file line] >= 0} {
    lassign $line chain position name
    dict set flops $chain $position $name
}
close $file

# Text of one instance, from its name to the closing ");"
proc locate {name} {
    global text
    foreach pattern [list " \\$name " " $name "] {
        set start [string first $pattern $text]
        if {$start >= 0} {
            set end [string first ");" $text $start]
            return [list $start [expr {$end + 1}]]
        }
    }
    error "instance $name not found"
}

proc pin_net {name pin} {
    global text
    lassign [locate $name] start end
    set body [string range $text $start $end]
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $body -> net]} { error "$name has no $pin pin" }
    return $net
}

proc set_pin {name pin net} {
    global text
    lassign [locate $name] start end
    set body [string range $text $start $end]
    set count [regsub "\\.$pin\\(\[^()\]*\\)" $body ".$pin\($net\)" body]
    if {$count != 1} { error "$name: $count $pin pins" }
    set text [string replace $text $start $end $body]
}

# Chain 1 opened: flop 200 takes a constant in place of the previous stage
set open_flop [dict get $flops 1 200]
set_pin $open_flop SI "1'b0"

# Chain 2 with two stages swapped: flops 100 and 300 exchange their scan
# inputs, which cuts flops 100 to 299 out into a loop of their own
set first  [dict get $flops 2 100]
set second [dict get $flops 2 300]
set first_net  [pin_net $first SI]
set second_net [pin_net $second SI]
set_pin $first  SI $second_net
set_pin $second SI $first_net

# Chain 3 with a flop that never clocks, which only the shift can show
set dead_flop [dict get $flops 3 50]
set_pin $dead_flop CLK "1'b0"

set file [open $bad_path w]
puts -nonewline $file $text
close $file
puts "chain 1: $open_flop SI tied low"
puts "chain 2: $first and $second SI swapped"
puts "chain 3: $dead_flop CLK tied low"

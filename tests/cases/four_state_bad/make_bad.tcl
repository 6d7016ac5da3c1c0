# ============================================================================
# make_bad.tcl : RTL copy with the frequency word's reset removed
# ============================================================================
# Usage: tclsh make_bad.tcl OUT_DIR RTL_FILE...
# The frequency word then stays unknown from power-up until the first loop
# update, which the four-state check must report at freq_word.

set out_dir [lindex $argv 0]
file mkdir $out_dir

set good {
  always_ff @(posedge clk) begin
    if (reset) begin
      freq <= '0;
    end else if (update_delayed) begin
      freq <= freq_saturated;
    end
  end
}
set bad {
  always_ff @(posedge clk) begin
    if (update_delayed) begin
      freq <= freq_saturated;
    end
  end
}

set edits 0
foreach path [lrange $argv 1 end] {
    set file [open $path]
    set text [read $file]
    close $file
    if {[file tail $path] eq "rx_timing_loop_filter.sv"} {
        set at [string first $good $text]
        while {$at >= 0} {
            set text [string replace $text $at [expr {$at + [string length $good] - 1}] $bad]
            incr edits
            set at [string first $good $text]
        }
    }
    set file [open [file join $out_dir [file tail $path]] w]
    puts -nonewline $file $text
    close $file
}
if {$edits != 1} {
    puts stderr "make_bad.tcl: $edits edits of the freq register, expected 1"
    exit 1
}
puts "rx_timing_loop_filter.sv: reset of freq removed"

diff --git a/rtl/rx_timing_loop_filter.sv b/rtl/rx_timing_loop_filter.sv
index bff1d56..c03c6ab 100644
--- a/rtl/rx_timing_loop_filter.sv
+++ b/rtl/rx_timing_loop_filter.sv
@@ -22,6 +22,7 @@ module rx_timing_loop_filter
   input  logic                             clear_counters,
   input  logic                             phase_write,
   input  logic        [ACC_BITS-1:0]       phase_data,
+  input  logic        [15:0]               freq_limit,
 
   // loop state
   output logic signed [31:0]               integ,
@@ -29,6 +30,8 @@ module rx_timing_loop_filter
   output logic signed [ACC_BITS-1:0]       acc_next,
   output logic        [31:0]               freq_integ,
   output logic signed [15:0]               freq,
+  output logic signed [15:0]               freq_word,
+  output logic                             limited,
   output logic        [15:0]               slip_positive,
   output logic        [15:0]               slip_negative,
   output logic                             updating,
@@ -164,6 +167,11 @@ module rx_timing_loop_filter
   logic        [FREQ_SUM_BITS-1:0] freq_save_carry;
   logic signed [FREQ_SUM_BITS-1:0] freq_negated;
   logic signed [15:0]              freq_saturated;
+  logic signed [16:0]              freq_wide;
+  logic signed [16:0]              limit_wide;
+  logic                            beyond_high;
+  logic                            beyond_low;
+  logic                            hold;
 
   assign fint_sum = FINT_SUM_BITS'(fint) + FINT_SUM_BITS'(acc);
 
@@ -200,7 +208,7 @@ module rx_timing_loop_filter
       fint <= '0;
     end else if (clear_integrators) begin
       fint <= '0;
-    end else if (update_delayed) begin
+    end else if (update_delayed & ~hold) begin
       fint <= fint_saturated;
     end
   end
@@ -215,4 +223,42 @@ module rx_timing_loop_filter
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Frequency limit
+  // ---------------------------------------------------------------------------
+  // The limit is judged on the freq register, since the new freq has no time
+  // left in its cycle, so the integrator can take one step into the limit.
+  assign freq_wide   = 17'(freq);
+  assign limit_wide  = {1'b0, freq_limit};
+  assign beyond_high = freq_wide > limit_wide;
+  assign beyond_low  = freq_wide < -limit_wide;
+
+  // A negative acc raises the next freq and a positive one lowers it. A zero
+  // acc steps by nothing, so the sign bit alone decides.
+  assign hold = (beyond_high & acc[ACC_BITS-1]) | (beyond_low & ~acc[ACC_BITS-1]);
+
+  // The clipped word is registered, because a comparison in front of the
+  // port leaves no time for the output budget.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      freq_word <= '0;
+    end else if (beyond_high) begin
+      freq_word <= freq_limit;
+    end else if (beyond_low) begin
+      freq_word <= -freq_limit;
+    end else begin
+      freq_word <= freq;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      limited <= 1'b0;
+    end else if (clear_counters) begin
+      limited <= 1'b0;
+    end else if (beyond_high | beyond_low) begin
+      limited <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/rx_timing_registers.sv b/rtl/rx_timing_registers.sv
index f0774c8..0cf5f0d 100644
--- a/rtl/rx_timing_registers.sv
+++ b/rtl/rx_timing_registers.sv
@@ -30,6 +30,7 @@ module rx_timing_registers
   output logic                       clear_counters,
   output logic                       phase_write,
   output logic [ACC_BITS-1:0]        phase_data,
+  output logic [15:0]                freq_limit,
 
   // loop state
   input  logic signed [31:0]         integ,
@@ -39,7 +40,8 @@ module rx_timing_registers
   input  logic        [15:0]         slip_positive,
   input  logic        [15:0]         slip_negative,
   input  logic                       updating,
-  input  logic                       mismatch
+  input  logic                       mismatch,
+  input  logic                       limited
 );
 
   // ---------------------------------------------------------------------------
@@ -54,6 +56,7 @@ module rx_timing_registers
   localparam logic [7:0]  ADDRESS_SLIP_COUNT = 8'h06;
   localparam logic [7:0]  ADDRESS_INTEG      = 8'h07;
   localparam logic [7:0]  ADDRESS_FREQ_INTEG = 8'h08;
+  localparam logic [7:0]  ADDRESS_FREQ_LIMIT = 8'h09;
 
   localparam logic [3:0]  OPCODE_WRITE       = 4'h1;
   localparam logic [3:0]  OPCODE_READ        = 4'h2;
@@ -66,6 +69,7 @@ module rx_timing_registers
   localparam logic [4:0]  KI_RESET           = 5'd2;
   localparam logic [4:0]  KFP_RESET          = 5'd12;
   localparam logic [4:0]  KFI_RESET          = 5'd24;
+  localparam logic [15:0] FREQ_LIMIT_RESET   = 16'h8000;
 
   // ---------------------------------------------------------------------------
   // Request capture
@@ -126,16 +130,20 @@ module rx_timing_registers
   logic read_done;
   logic write_control;
   logic write_gains;
+  logic write_freq_limit;
 
   assign is_write      = opcode == OPCODE_WRITE;
   assign is_read       = opcode == OPCODE_READ;
-  assign writable      = address == ADDRESS_CONTROL || address == ADDRESS_GAINS || address == ADDRESS_PHASE;
-  assign readable      = address <= ADDRESS_FREQ_INTEG;
+  assign writable      = address == ADDRESS_CONTROL || address == ADDRESS_GAINS || address == ADDRESS_PHASE ||
+                         address == ADDRESS_FREQ_LIMIT;
+  assign readable      = address <= ADDRESS_FREQ_LIMIT;
   assign write_done    = is_write & writable;
   assign read_done     = is_read & readable;
   assign write_control = execute & write_done & address == ADDRESS_CONTROL;
   assign write_gains   = execute & write_done & address == ADDRESS_GAINS;
 
+  assign write_freq_limit = execute & write_done & address == ADDRESS_FREQ_LIMIT;
+
   // ---------------------------------------------------------------------------
   // CONTROL and GAINS
   // ---------------------------------------------------------------------------
@@ -185,6 +193,17 @@ module rx_timing_registers
   assign phase_write       = execute & write_done & address == ADDRESS_PHASE;
   assign phase_data        = data[ACC_BITS-1:0];
 
+  // ---------------------------------------------------------------------------
+  // FREQ_LIMIT
+  // ---------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      freq_limit <= FREQ_LIMIT_RESET;
+    end else if (write_freq_limit) begin
+      freq_limit <= data[15:0];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read values, sampled before the execution edge
   // ---------------------------------------------------------------------------
@@ -196,11 +215,12 @@ module rx_timing_registers
       ADDRESS_CONTROL:    read_value = {31'd0, freeze};
       ADDRESS_GAINS:      read_value = {3'd0, gain_kfi, 3'd0, gain_kfp, 3'd0, gain_ki, 4'd0, gain_kp};
       ADDRESS_PHASE:      read_value = 32'(acc);
-      ADDRESS_STATUS:     read_value = {30'd0, mismatch, updating};
+      ADDRESS_STATUS:     read_value = {29'd0, limited, mismatch, updating};
       ADDRESS_FREQ:       read_value = 32'(freq);
       ADDRESS_SLIP_COUNT: read_value = {slip_negative, slip_positive};
       ADDRESS_INTEG:      read_value = integ;
       ADDRESS_FREQ_INTEG: read_value = freq_integ;
+      ADDRESS_FREQ_LIMIT: read_value = {16'd0, freq_limit};
       default:            read_value = '0;
     endcase
   end
diff --git a/rtl/rx_timing_strip.sv b/rtl/rx_timing_strip.sv
index 1022580..4f25043 100644
--- a/rtl/rx_timing_strip.sv
+++ b/rtl/rx_timing_strip.sv
@@ -156,6 +156,9 @@ module rx_timing_strip
   logic signed [ACC_BITS-1:0] acc;
   logic [31:0]                freq_integ;
   logic signed [15:0]         freq;
+  logic signed [15:0]         freq_limited;
+  logic [15:0]                freq_limit;
+  logic                       limited;
   logic [15:0]                slip_positive;
   logic [15:0]                slip_negative;
   logic                       updating;
@@ -175,18 +178,21 @@ module rx_timing_strip
     .clear_counters     (clear_counters),
     .phase_write        (phase_write),
     .phase_data         (phase_data),
+    .freq_limit         (freq_limit),
     .integ              (integ),
     .acc                (acc),
     .acc_next           (acc_next),
     .freq_integ         (freq_integ),
     .freq               (freq),
+    .freq_word          (freq_limited),
+    .limited            (limited),
     .slip_positive      (slip_positive),
     .slip_negative      (slip_negative),
     .updating           (updating),
     .mismatch           (mismatch)
   );
 
-  assign freq_word = freq;
+  assign freq_word = freq_limited;
 
   // ---------------------------------------------------------------------------
   // Register file, clk side
@@ -223,14 +229,16 @@ module rx_timing_strip
     .clear_counters    (clear_counters),
     .phase_write       (phase_write),
     .phase_data        (phase_data),
+    .freq_limit        (freq_limit),
     .integ             (integ),
     .acc               (acc),
     .freq_integ        (freq_integ),
-    .freq              (freq),
+    .freq              (freq_limited),
     .slip_positive     (slip_positive),
     .slip_negative     (slip_negative),
     .updating          (updating),
-    .mismatch          (mismatch)
+    .mismatch          (mismatch),
+    .limited           (limited)
   );
 
   // ---------------------------------------------------------------------------

diff --git a/doc/interface.rst b/doc/interface.rst
index 7929412..8258db4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -187,7 +187,7 @@ answered SLVERR. Writes to read-only registers are ignored and answered OKAY.
      - ``STATUS``
      - W1C
      - 0
-     - bit 0 ``HDR_ERR``, bit 1 ``LAST_ERR``, bit 2 ``ZERO_WT``, bit 3 reserved (reads 0)
+     - bit 0 ``HDR_ERR``, bit 1 ``LAST_ERR``, bit 2 ``ZERO_WT``, bit 3 ``SINGULAR``
    * - 0x0010
      - ``BUSY``
      - RO
@@ -208,10 +208,12 @@ answered SLVERR. Writes to read-only registers are ignored and answered OKAY.
 ``s_axi_aresetn``. ``STATUS``, ``BUSY`` and ``SUBTILES`` are held in the ``clk``
 domain and reset by ``rst_n``.
 
-``ZERO_WT`` is set when a solve keeps a component for zero weight. A ``STATUS`` bit
-is set by its event and cleared by writing one to it. The clear takes effect in a
-single ``clk`` cycle, and an event in that same cycle wins, so an event is never lost
-to a clear, whichever of the two ``clk`` cycles of the write it meets.
+``ZERO_WT`` is set when a solve keeps a component for zero weight, and ``SINGULAR``
+when a solve for any instance keeps a component for a non-positive covariance
+determinant. A ``STATUS`` bit is set by its event and cleared by writing one to it.
+The clear takes effect in a single ``clk`` cycle, and an event in that same cycle
+wins, so an event is never lost to a clear, whichever of the two ``clk`` cycles of
+the write it meets.
 
 Each instance samples ``ITER`` when it starts a subtile. A write to ``ITER`` while a
 subtile is in progress changes the next subtile on each instance, not the current one.
diff --git a/doc/specification.rst b/doc/specification.rst
index 2330b87..b7da025 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -300,8 +300,9 @@ and computes:
 A component with W or D keeps its previous parameters, and the parameter burst says
 which. SH puts the larger of ``A`` and ``C`` between 2\ :sup:`14` and 2\ :sup:`15`, so that
 |B| stays below 2\ :sup:`16` for any positive-definite fit. The determinant test has
-a pipeline register of its own, apart from the zero-weight test, so that a later
-status bit can be taken from it.
+a pipeline register of its own, apart from the zero-weight test, and a solve that
+keeps any component for D sets ``STATUS.SINGULAR``, as one for W sets
+``STATUS.ZERO_WT``.
 
 Memories
 --------
diff --git a/doc/verification.rst b/doc/verification.rst
index b4fb73f..0c1fdf2 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -93,7 +93,7 @@ clouds, where the runner-up's posterior is neither one nor zero.
    * - ``pair``
      - back-to-back subtiles with the next header waiting, then window reads of both addresses, and a one-cluster subtile held at the dispatcher for an instance with both buffers full, with the next header (for another instance) behind it
    * - ``corner``
-     - the ``corner`` case and ``STATUS.ZERO_WT``
+     - the ``corner`` case, ``STATUS.ZERO_WT`` and ``STATUS.SINGULAR``
    * - ``registers``
      - every register, SLVERR cases, write-before-read ordering, the four malformed-stream cases
    * - ``window``
diff --git a/rtl/top/euphonium.sv b/rtl/top/euphonium.sv
index 9446dc3..0e3ba7d 100644
--- a/rtl/top/euphonium.sv
+++ b/rtl/top/euphonium.sv
@@ -51,6 +51,7 @@ module euphonium
   logic header_error;
   logic last_error;
   logic zero_weight;
+  logic singular;
 
   logic [INSTANCES-1:0] caller_in_valid;
   logic [INSTANCES-1:0] caller_in_ready;
@@ -365,7 +366,8 @@ module euphonium
     .params_ready(params_ready),
     .params_data(params_data),
     .params_last(params_last),
-    .zero_weight(zero_weight)
+    .zero_weight(zero_weight),
+    .singular(singular)
   );
 
   // host access
@@ -421,6 +423,7 @@ module euphonium
     .header_error(header_error),
     .last_error(last_error),
     .zero_weight(zero_weight),
+    .singular(singular),
     .subtile_accepted(subtile_accepted),
     .caller_busy(caller_busy),
     .run(run),
diff --git a/rtl/top/euphonium_registers.sv b/rtl/top/euphonium_registers.sv
index b017332..b91e7f2 100644
--- a/rtl/top/euphonium_registers.sv
+++ b/rtl/top/euphonium_registers.sv
@@ -15,6 +15,7 @@ module euphonium_registers
   input  logic header_error,
   input  logic last_error,
   input  logic zero_weight,
+  input  logic singular,
   input  logic subtile_accepted,
   input  logic [INSTANCES-1:0] caller_busy,
 
@@ -29,8 +30,8 @@ module euphonium_registers
   localparam logic [2:0] BUSY = 3'd4;
   localparam logic [2:0] SUBTILES = 3'd5;
 
-  logic [2:0] status;
-  logic [2:0] status_clear;
+  logic [3:0] status;
+  logic [3:0] status_clear;
   logic [INSTANCES-1:0] busy;
   logic [31:0] subtiles;
 
@@ -50,7 +51,7 @@ module euphonium_registers
   // clk registers
   // the write strobe spans two clk cycles, so the clear acts in the first one only, and
   // an event in that cycle still sets its bit
-  assign status_clear = (write && index == STATUS && aclk_first_cycle) ? write_data[2:0] : 3'd0;
+  assign status_clear = (write && index == STATUS && aclk_first_cycle) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
@@ -58,7 +59,7 @@ module euphonium_registers
       busy <= '0;
       subtiles <= '0;
     end else begin
-      status <= (status & ~status_clear) | {zero_weight, last_error, header_error};
+      status <= (status & ~status_clear) | {singular, zero_weight, last_error, header_error};
       busy <= caller_busy;
       if (subtile_accepted)
         subtiles <= subtiles + 32'd1;
@@ -71,7 +72,7 @@ module euphonium_registers
       ID: read_data = ID_VALUE;
       CTRL: read_data = {31'd0, run};
       ITER: read_data = {28'd0, iter};
-      STATUS: read_data = {29'd0, status};
+      STATUS: read_data = {28'd0, status};
       BUSY: read_data = 32'(busy);
       SUBTILES: read_data = subtiles;
       default: read_data = '0;
diff --git a/rtl/top/euphonium_solver.sv b/rtl/top/euphonium_solver.sv
index f553761..32ae7c3 100644
--- a/rtl/top/euphonium_solver.sv
+++ b/rtl/top/euphonium_solver.sv
@@ -17,7 +17,8 @@ module euphonium_solver
   output logic [63:0] params_data,
   output logic        params_last,
 
-  output logic        zero_weight
+  output logic        zero_weight,
+  output logic        singular
 );
 
   typedef enum logic [1:0] {
@@ -313,12 +314,15 @@ module euphonium_solver
       params_valid <= 1'b0;
       word_count <= 4'd0;
       zero_weight <= 1'b0;
+      singular <= 1'b0;
     end else begin
       zero_weight <= 1'b0;
+      singular <= 1'b0;
       if (solved) begin
         params_valid <= 1'b1;
         word_count <= 4'd0;
         zero_weight <= kept_zero_weight != 4'd0;
+        singular <= kept_singular != 4'd0;
       end else if (params_accept) begin
         params_valid <= !params_last;
         word_count <= word_count + 4'd1;
diff --git a/tb/euphonium_tb.sv b/tb/euphonium_tb.sv
index 47789a5..106689c 100644
--- a/tb/euphonium_tb.sv
+++ b/tb/euphonium_tb.sv
@@ -24,6 +24,7 @@ module euphonium_tb;
   localparam logic [31:0] HDR_ERR = 32'h1;
   localparam logic [31:0] LAST_ERR = 32'h2;
   localparam logic [31:0] ZERO_WT = 32'h4;
+  localparam logic [31:0] SINGULAR = 32'h8;
 
   // clocks
   real period_ns = 1.0;
@@ -291,6 +292,7 @@ module euphonium_tb;
     subtile_job jobs [$];
     int iterations;
     bit zero_weight;
+    bit singular;
   endclass
 
   logic [27:0] subtile_memory [MAX_SUBTILES];
@@ -338,6 +340,7 @@ module euphonium_tb;
     vectors.name = name;
     vectors.iterations = -1;
     vectors.zero_weight = 1'b0;
+    vectors.singular = 1'b0;
 
     foreach (subtile_memory[i]) subtile_memory[i] = '1;
     foreach (stream_memory[i]) stream_memory[i] = '1;
@@ -425,6 +428,7 @@ module euphonium_tb;
           return;
         end
         if (params_memory[burst_position * 9][3:0] != 4'h0) vectors.zero_weight = 1'b1;
+        if (params_memory[burst_position * 9][7:4] != 4'h0) vectors.singular = 1'b1;
         burst_position++;
       end
       vectors.jobs.push_back(job);
@@ -466,8 +470,8 @@ module euphonium_tb;
     end
     if (model_mismatches > 4) fail($sformatf("case %s: bench call model disagrees on %0d calls", name, model_mismatches));
 
-    $display("case %s: %0d subtiles, %0d words, %0d calls, iter %0d, zero-weight solves %0d",
-             name, subtiles, word_position, call_position, vectors.iterations, vectors.zero_weight);
+    $display("case %s: %0d subtiles, %0d words, %0d calls, iter %0d, zero-weight solves %0d, singular solves %0d",
+             name, subtiles, word_position, call_position, vectors.iterations, vectors.zero_weight, vectors.singular);
   endtask
 
   function automatic subtile_job copy_job(subtile_job job, int index);
@@ -1011,6 +1015,10 @@ module euphonium_tb;
     return total;
   endfunction
 
+  function automatic logic [31:0] expected_status(case_vectors vectors);
+    return (vectors.zero_weight ? ZERO_WT : 32'h0) | (vectors.singular ? SINGULAR : 32'h0);
+  endfunction
+
   task automatic check_idle_status(logic [31:0] status);
     check_register(STATUS_ADDRESS, status);
     check_register(BUSY_ADDRESS, 32'h0);
@@ -1084,7 +1092,7 @@ module euphonium_tb;
 
     wait_calls_done(estimated_cycles(vectors.jobs));
     check_finals(vectors.jobs, "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
   endtask
 
   // workload
@@ -1096,7 +1104,7 @@ module euphonium_tb;
     if (!uniform_iterations(vectors)) return;
     write_register(ITER_ADDRESS, 32'(vectors.iterations));
     run_jobs(vectors.jobs, estimated_cycles(vectors.jobs), "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
 
     instances_counted = 0;
     total = 0;
@@ -1177,7 +1185,7 @@ module euphonium_tb;
                order[2].last_word_edge, first_call_cycle[order[0].tag]);
     end
     check_finals(order, "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
 
     // instance 3 runs one subtile and holds another, so a third of one cluster waits at the
     // dispatcher with its only data word, and the next header, for instance 5, must wait behind it
@@ -1193,10 +1201,10 @@ module euphonium_tb;
     if (!first_call_cycle.exists(blocked[0].tag) || blocked[3].last_word_edge < first_call_cycle[blocked[0].tag]) begin
       fail("the stream was not held behind instance 3 until its calls began, so the held header was not tested");
     end
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
   endtask
 
-  // edge cases and the zero-weight status bit
+  // edge cases and the zero-weight and singular status bits
   task automatic test_corner();
     case_vectors vectors;
     vectors = cases["corner"];
@@ -1205,8 +1213,99 @@ module euphonium_tb;
     check_register(STATUS_ADDRESS, 32'h0);
     run_jobs(vectors.jobs, estimated_cycles(vectors.jobs), "final mixture");
     if (!vectors.zero_weight) fail("corner vectors keep no component for zero weight, so STATUS.ZERO_WT is not exercised");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    if (!vectors.singular) fail("corner vectors keep no component for a non-positive determinant, so STATUS.SINGULAR is not exercised");
+    check_idle_status(expected_status(vectors));
     write_register(STATUS_ADDRESS, ZERO_WT);
+    check_register(STATUS_ADDRESS, SINGULAR);
+    write_register(STATUS_ADDRESS, SINGULAR);
+    check_register(STATUS_ADDRESS, 32'h0);
+    singular_sweep(vectors);
+  endtask
+
+  // one run of a subtile from its seed, with a write of SINGULAR to STATUS at a fixed edge and the
+  // stream started lead cycles before that edge, plus offset; kept says whether the bit stayed set
+  task automatic singular_trial(case_vectors vectors, subtile_job job, int lead, int offset, output bit kept,
+                                output int distance);
+    logic [31:0] data;
+    logic [1:0] response;
+    int axi_edge;
+    int start;
+    subtile_job alone [$];
+    alone.push_back(job);
+    write_register(STATUS_ADDRESS, 32'hF);
+    write_row(job.instance_number, job.address, seed_in(vectors, job));
+    expect_job(job);
+    clk_step();
+    axi_edge = next_aclk_edge() + lead + 80;
+    fork
+      begin
+        wait_for_cycle(axi_edge - lead + offset);
+        start = cycle;
+        stream_job(job);
+      end
+      begin
+        wait_for_cycle(axi_edge - 2);
+        axi_write_now(STATUS_ADDRESS, SINGULAR, 4'hF, response);
+      end
+    join
+    wait_calls_done(estimated_cycles(alone));
+    axi_read(STATUS_ADDRESS, data, response);
+    kept = (data & SINGULAR) != 0;
+    distance = start - write_accept_edge;
+  endtask
+
+  // the clear against the flag's event: the subtile whose solve keeps a component for a
+  // non-positive determinant is run again until its last event falls in the cycle in which the
+  // clear acts, found by bisection on the lead, and then one cycle either side of it
+  task automatic singular_sweep(case_vectors vectors);
+    subtile_job job;
+    bit kept;
+    int distance;
+    int low;
+    int high;
+    int offsets [$];
+    bit outcome [$];
+    int changes;
+    job = null;
+    foreach (vectors.jobs[j]) begin
+      if (job != null) break;
+      singular_trial(vectors, vectors.jobs[j], 0, 64, kept, distance);
+      if (kept) job = vectors.jobs[j];
+    end
+    if (job == null) begin
+      fail("no corner subtile sets STATUS.SINGULAR when run alone, so the clear against its event is not tested");
+      return;
+    end
+    low = 0;
+    high = estimated_cycles(vectors.jobs);
+    singular_trial(vectors, job, high, 0, kept, distance);
+    if (kept) fail($sformatf("SINGULAR sweep: an event more than %0d cycles after the stream was still set", high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      singular_trial(vectors, job, middle, 0, kept, distance);
+      if (kept) low = middle;
+      else high = middle;
+    end
+    for (int offset = -3; offset <= 3; offset++) begin
+      singular_trial(vectors, job, low, offset, kept, distance);
+      offsets.push_back(distance);
+      outcome.push_back(kept);
+    end
+    changes = 0;
+    for (int k = 1; k < outcome.size(); k++) begin
+      if (outcome[k] != outcome[k - 1]) changes++;
+      if (outcome[k - 1] && !outcome[k]) begin
+        fail($sformatf("SINGULAR sweep: the event of a stream %0d edges from the clearing write was lost, one at %0d edges was kept",
+                       offsets[k], offsets[k - 1]));
+      end
+    end
+    if (outcome[0] || !outcome[outcome.size() - 1] || changes != 1) begin
+      fail($sformatf("SINGULAR sweep: expected cleared events first and kept events after, %0d changes", changes));
+    end
+    $display("SINGULAR: subtile %0d, its event is kept from a stream %0d edges from the clearing write, cleared at %0d",
+             job.index, offsets[3], offsets[2]);
+    write_register(STATUS_ADDRESS, 32'hF);
     check_register(STATUS_ADDRESS, 32'h0);
   endtask
 
@@ -1218,7 +1317,7 @@ module euphonium_tb;
     if (response !== OKAY || data !== expected) begin
       fail($sformatf("%s: STATUS expected %08h, seen %08h response %0d", what, expected, data, response));
     end
-    write_register(STATUS_ADDRESS, 32'h7);
+    write_register(STATUS_ADDRESS, 32'hF);
     check_register(STATUS_ADDRESS, 32'h0);
   endtask
 
@@ -1467,8 +1566,8 @@ module euphonium_tb;
     words.push_back({1'b1, header_word(6, 2)});
     run_after(words, 1, synthetic_job(33 * INSTANCES + 6, 24, seed), LAST_ERR, "missing in_last");
 
-    // reserved status bit
-    write_register(STATUS_ADDRESS, 32'h8);
+    // reserved status bits
+    write_register(STATUS_ADDRESS, 32'hFFFF_FFF0);
     check_register(STATUS_ADDRESS, 32'h0);
     check_idle_status(32'h0);
     check_row(1, 30, seed, "mixture after ITER = 0");
@@ -1707,7 +1806,7 @@ module euphonium_tb;
     stream_jobs(others);
     wait_calls_done(estimated_cycles(vectors.jobs));
     check_finals(vectors.jobs, "final mixture after reset");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
   endtask
 
   task automatic stream_after_reset(subtile_job job, int expected_edge, ref bit hold);
@@ -2091,7 +2190,7 @@ module euphonium_tb;
       logic [1:0] response;
       int axi_edge;
       int taken;
-      write_register(STATUS_ADDRESS, 32'h7);
+      write_register(STATUS_ADDRESS, 32'hF);
       check_register(STATUS_ADDRESS, 32'h0);
       clk_step();
       axi_edge = next_aclk_edge() + 30;

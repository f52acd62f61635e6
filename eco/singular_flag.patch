diff --git a/doc/interface.rst b/doc/interface.rst
index 4106f1f..e69dde0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -192,7 +192,7 @@ answered SLVERR. Writes to read-only registers are ignored and answered OKAY.
      - ``STATUS``
      - W1C
      - 0
-     - bit 0 ``HDR_ERR``, bit 1 ``LAST_ERR``, bit 2 ``ZERO_WT``, bit 3 reserved (reads 0)
+     - bit 0 ``HDR_ERR``, bit 1 ``LAST_ERR``, bit 2 ``ZERO_WT``, bit 3 ``SINGULAR``
    * - 0x0010
      - ``BUSY``
      - RO
@@ -216,10 +216,13 @@ Address bits 1:0 are ignored.
 ``s_axi_aresetn``. ``STATUS``, ``BUSY`` and ``SUBTILES`` are held in the ``clk``
 domain and reset by ``rst_n``.
 
-``ZERO_WT`` is set when a solve keeps a component for zero weight. A ``STATUS`` bit
-is set by its event and cleared by writing one to it. The clear takes effect in a
-single ``clk`` cycle, and an event in that same cycle wins, so an event is never lost
-to a clear, whichever of the two ``clk`` cycles of the write it meets.
+``ZERO_WT`` is set when a solve keeps a component for zero weight, and ``SINGULAR``
+when a solve for any instance finds a non-positive covariance determinant for any
+component, also one that it keeps for zero weight. A ``STATUS`` bit is set by its
+event and cleared by writing one to it.
+The clear takes effect in a single ``clk`` cycle, and an event in that same cycle
+wins, so an event is never lost to a clear, whichever of the two ``clk`` cycles of
+the write it meets.
 
 Each instance samples ``ITER`` when it starts a subtile. A write to ``ITER`` while a
 subtile is in progress changes the next subtile on each instance, not the current one.
diff --git a/doc/specification.rst b/doc/specification.rst
index 0ff38dd..089d443 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -300,8 +300,10 @@ and computes:
 A component with W or D keeps its previous parameters, and the parameter burst says
 which. SH puts the larger of ``A`` and ``C`` between 2\ :sup:`14` and 2\ :sup:`15`, so that
 |B| stays below 2\ :sup:`16` for any positive-definite fit. The determinant test has
-a pipeline register of its own, apart from the zero-weight test, so that a later
-status bit can be taken from it.
+a pipeline register of its own, apart from the zero-weight test. A solve that finds a
+non-positive determinant for any component sets ``STATUS.SINGULAR``, whether or not
+it keeps that component for W, and a solve that keeps any component for W sets
+``STATUS.ZERO_WT``.
 
 Memories
 --------
diff --git a/doc/verification.rst b/doc/verification.rst
index 3479dff..03b5aef 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -93,7 +93,7 @@ clouds, where the runner-up's posterior is neither one nor zero.
    * - ``pair``
      - back-to-back subtiles with the next header waiting, then window reads of both addresses, and a one-cluster subtile held at the dispatcher for an instance with both buffers full, with the next header (for another instance) behind it
    * - ``corner``
-     - the ``corner`` case and ``STATUS.ZERO_WT``
+     - the ``corner`` case, ``STATUS.ZERO_WT`` and ``STATUS.SINGULAR``, and subtile 77 with one iteration, in which a component kept for zero weight has a non-positive determinant and ``STATUS`` must read 0xC
    * - ``registers``
      - every register, SLVERR cases, write-before-read ordering, the four malformed-stream cases
    * - ``window``
diff --git a/model/euphonium_model/caller.py b/model/euphonium_model/caller.py
index c1b89f5..f3a54c2 100644
--- a/model/euphonium_model/caller.py
+++ b/model/euphonium_model/caller.py
@@ -43,6 +43,7 @@ class SubtileResult(NamedTuple):
     calls: list
     stats_bursts: list
     params_bursts: list
+    nonpositive: list
     final: list
     mixtures: list
     events: dict
@@ -165,6 +166,7 @@ def caller_subtile(seed, clusters, iterations):
     mixture = list(seed)
     stats_bursts = []
     params_bursts = []
+    nonpositive = []
     mixtures = [mixture]
     events = new_events()
     events.update(zero_weight=0, singular=0)
@@ -174,13 +176,14 @@ def caller_subtile(seed, clusters, iterations):
         for name, count in result.events.items():
             events[name] += count
         stats_bursts.append(stats_burst(result.sums, mixture))
-        mixture, zero_weight, singular, _ = solve(result.sums, mixture)
+        mixture, zero_weight, singular, solutions = solve(result.sums, mixture)
         events["zero_weight"] += bin(zero_weight).count("1")
         events["singular"] += bin(singular).count("1")
         params_bursts.append(params_burst(mixture, zero_weight, singular))
+        nonpositive.append(sum(1 << k for k, solution in enumerate(solutions) if solution.nonpositive))
         mixtures.append(mixture)
 
     result = run_pass(mixture, clusters, accumulating=False)
     for name, count in result.events.items():
         events[name] += count
-    return SubtileResult(result.calls, stats_bursts, params_bursts, mixture, mixtures, events)
+    return SubtileResult(result.calls, stats_bursts, params_bursts, nonpositive, mixture, mixtures, events)
diff --git a/model/euphonium_model/solver.py b/model/euphonium_model/solver.py
index 077382e..1f38b54 100644
--- a/model/euphonium_model/solver.py
+++ b/model/euphonium_model/solver.py
@@ -18,12 +18,17 @@ class Solution(NamedTuple):
     zero_weight: bool
     singular: bool
     kept: bool
+    nonpositive: bool
 
 
 def solve_component(sums, current):
+    """Solve one component. The determinant is computed for every component, also for one
+    that is kept for zero weight, and nonpositive says whether it is not positive."""
     zero_weight = sums.s0 < 65536
-    if zero_weight:
-        return Solution(current, True, False, True)
+    if sums.s0 == 0:
+        # every sum is then zero: cxx and cyy floor at one and cxy is zero, so det = 1
+        assert sums == Sums(0, 0, 0, 0, 0, 0)
+        return Solution(current, True, False, True, False)
 
     n = fp.from_integer(sums.s0)
     r = fp.recip(n)
@@ -36,20 +41,23 @@ def solve_component(sums, current):
     cxx = fp.maxone(fp.sub(exx, fp.mul(dmx, dmx)))
     cyy = fp.maxone(fp.sub(eyy, fp.mul(dmy, dmy)))
     cxy = fp.sub(exy, fp.mul(dmx, dmy))
+    nonpositive = fp.not_positive(fp.sub(fp.mul(cxx, cyy), fp.mul(cxy, cxy)))
+    if zero_weight:
+        return Solution(current, True, False, True, nonpositive)
 
     mx = saturate(current.mx + fp.fix(dmx, 0), 0, 65535)
     my = saturate(current.my + fp.fix(dmy, 0), 0, 65535)
     component = encode(mx, my, cxx, cxy, cyy, n)
     if component is None:
-        return Solution(current, False, True, True)
-    return Solution(component, False, False, False)
+        return Solution(current, False, True, True, nonpositive)
+    return Solution(component, False, False, False, nonpositive)
 
 
 def solve(sums, mixture):
     """Solve the four components of one statistics burst.
 
     Returns the new mixture, the W flags and the D flags (bit k for component k)
-    and the solutions of every component.
+    and the solutions of every component, whose nonpositive flags give STATUS.SINGULAR.
     """
     solutions = [solve_component(sums[k], mixture[k]) for k in range(len(mixture))]
     zero_weight = sum(1 << k for k, solution in enumerate(solutions) if solution.zero_weight)
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index fa70f92..bf2c72f 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -247,7 +247,8 @@ def generate(name, directory):
     started = time.monotonic()
     subtiles, expected = CASES[name]()
     store = {}
-    lines = {key: [] for key in ("subtiles", "stream", "seed", "final", "calls", "stats", "params")}
+    lines = {key: [] for key in ("subtiles", "stream", "seed", "final", "calls", "stats", "params",
+                                        "determinants")}
     totals = {}
     calls_all = []
     truth_all = []
@@ -289,6 +290,7 @@ def generate(name, directory):
             lines["stats"].extend(f"{word:016x}" for word in burst)
         for burst in result.params_bursts:
             lines["params"].extend(f"{word:016x}" for word in burst)
+        lines["determinants"].extend(f"{mask:x}" for mask in result.nonpositive)
 
         calls_all.extend(result.calls)
         truth_all.extend(subtile.truth)
@@ -310,6 +312,7 @@ def generate(name, directory):
         f"params words {len(lines['params'])}",
         f"kept for zero weight {totals['zero_weight']}",
         f"kept for non-positive determinant {totals['singular']}",
+        f"solves with a non-positive determinant {sum(int(line, 16) != 0 for line in lines['determinants'])}",
         f"intensities at 0 or 65535 {totals['full_scale']}",
         f"saturated Q {totals['q_saturated']}",
         f"negative S {totals['s_negative']}",
diff --git a/model/tests/test_solver.py b/model/tests/test_solver.py
index 40e4d48..8c82d9d 100644
--- a/model/tests/test_solver.py
+++ b/model/tests/test_solver.py
@@ -46,9 +46,19 @@ def test_zero_weight():
     assert not solve_component(Sums(65536, 0, 0, 5000, 0, 1250), CURRENT).kept
 
 
+def test_zero_weight_determinant():
+    # the determinant is tested for a zero-weight component too: both variances floor at one,
+    # so a cross term gives a negative determinant
+    solution = solve_component(Sums(65535, 0, 0, 0, 80000, 0), CURRENT)
+    assert solution.zero_weight and solution.nonpositive and not solution.singular
+    assert solution.component == CURRENT
+    assert not solve_component(Sums(65535, 0, 0, 5000, 0, 1250), CURRENT).nonpositive
+    assert not solve_component(Sums(0, 0, 0, 0, 0, 0), CURRENT).nonpositive
+
+
 def test_singular():
     solution = solve_component(Sums(1 << 20, 3, 3, 80000, 80000, 80000), CURRENT)
-    assert solution.kept and solution.singular and not solution.zero_weight
+    assert solution.kept and solution.singular and solution.nonpositive and not solution.zero_weight
     assert solution.component == CURRENT
 
     # a negative determinant is kept as well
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
index f553761..a5e4087 100644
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
@@ -65,6 +66,7 @@ module euphonium_solver
   logic [3:0] lane_determinant;
   logic [3:0] kept_zero_weight;
   logic [3:0] kept_singular;
+  logic determinant_seen;
   solver_float_t lane_a [4];
   solver_float_t lane_b [4];
   logic [3:0] lane_floor;
@@ -307,18 +309,33 @@ module euphonium_solver
     end
   end
 
+  // the determinant test of every component of the solve, those kept for zero weight
+  // included: the shared subtractor's difference is the determinant of the lane whose
+  // determinant_ready is high
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      determinant_seen <= 1'b0;
+    else if (lane_determinant != 4'd0 && (difference.sign || !difference.mantissa[23]))
+      determinant_seen <= 1'b1;
+    else if (solved)
+      determinant_seen <= 1'b0;
+  end
+
   // parameter burst
   always_ff @(posedge clk) begin
     if (!rst_n) begin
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
+        singular <= determinant_seen;
       end else if (params_accept) begin
         params_valid <= !params_last;
         word_count <= word_count + 4'd1;
diff --git a/tb/euphonium_tb.sv b/tb/euphonium_tb.sv
index 47789a5..c1c28e8 100644
--- a/tb/euphonium_tb.sv
+++ b/tb/euphonium_tb.sv
@@ -24,6 +24,7 @@ module euphonium_tb;
   localparam logic [31:0] HDR_ERR = 32'h1;
   localparam logic [31:0] LAST_ERR = 32'h2;
   localparam logic [31:0] ZERO_WT = 32'h4;
+  localparam logic [31:0] SINGULAR = 32'h8;
 
   // clocks
   real period_ns = 1.0;
@@ -279,6 +280,7 @@ module euphonium_tb;
     logic [511:0] seed_row;
     bit seed_first;
     logic [511:0] final_row;
+    bit singular;
     int last_word_edge;
 
     function new();
@@ -291,6 +293,8 @@ module euphonium_tb;
     subtile_job jobs [$];
     int iterations;
     bit zero_weight;
+    bit determinant_kept;
+    bit singular;
   endclass
 
   logic [27:0] subtile_memory [MAX_SUBTILES];
@@ -300,6 +304,7 @@ module euphonium_tb;
   logic [8:0] call_memory [MAX_CALLS];
   logic [64:0] stats_memory [MAX_BURST_WORDS];
   logic [64:0] params_memory [MAX_BURST_WORDS];
+  logic [4:0] determinant_memory [MAX_BURST_WORDS];
 
   function automatic logic [63:0] header_word(int index, int count);
     logic [63:0] word;
@@ -338,6 +343,8 @@ module euphonium_tb;
     vectors.name = name;
     vectors.iterations = -1;
     vectors.zero_weight = 1'b0;
+    vectors.determinant_kept = 1'b0;
+    vectors.singular = 1'b0;
 
     foreach (subtile_memory[i]) subtile_memory[i] = '1;
     foreach (stream_memory[i]) stream_memory[i] = '1;
@@ -346,6 +353,7 @@ module euphonium_tb;
     foreach (call_memory[i]) call_memory[i] = '1;
     foreach (stats_memory[i]) stats_memory[i] = '1;
     foreach (params_memory[i]) params_memory[i] = '1;
+    foreach (determinant_memory[i]) determinant_memory[i] = '1;
     $readmemh({folder, "subtiles.hex"}, subtile_memory);
     $readmemh({folder, "stream.hex"}, stream_memory);
     $readmemh({folder, "seed.hex"}, seed_memory);
@@ -353,6 +361,7 @@ module euphonium_tb;
     $readmemh({folder, "calls.hex"}, call_memory);
     $readmemh({folder, "stats.hex"}, stats_memory);
     $readmemh({folder, "params.hex"}, params_memory);
+    $readmemh({folder, "determinants.hex"}, determinant_memory);
 
     subtiles = 0;
     while (subtiles < MAX_SUBTILES && subtile_memory[subtiles] != '1) subtiles++;
@@ -420,11 +429,32 @@ module euphonium_tb;
       end
 
       for (int i = 0; i < job.iterations; i++) begin
+        logic [3:0] zero_weight;
+        logic [3:0] determinant_kept;
+        logic [3:0] nonpositive;
         if (params_memory[burst_position * 9][64]) begin
           fail($sformatf("case %s: params.hex ends at subtile %0d iteration %0d", name, s, i));
           return;
         end
-        if (params_memory[burst_position * 9][3:0] != 4'h0) vectors.zero_weight = 1'b1;
+        if (determinant_memory[burst_position][4]) begin
+          fail($sformatf("case %s: determinants.hex ends at subtile %0d iteration %0d", name, s, i));
+          return;
+        end
+        zero_weight = params_memory[burst_position * 9][3:0];
+        determinant_kept = params_memory[burst_position * 9][7:4];
+        nonpositive = determinant_memory[burst_position][3:0];
+
+        // D is a non-positive determinant on a component without W
+        if (determinant_kept != (nonpositive & ~zero_weight)) begin
+          fail($sformatf("case %s: subtile %0d iteration %0d has D flags %h and W flags %h, but non-positive determinants %h",
+                         name, s, i, determinant_kept, zero_weight, nonpositive));
+        end
+        if (zero_weight != 4'h0) vectors.zero_weight = 1'b1;
+        if (determinant_kept != 4'h0) vectors.determinant_kept = 1'b1;
+        if (nonpositive != 4'h0) begin
+          vectors.singular = 1'b1;
+          job.singular = 1'b1;
+        end
         burst_position++;
       end
       vectors.jobs.push_back(job);
@@ -448,6 +478,9 @@ module euphonium_tb;
     lines = 0;
     while (lines < MAX_BURST_WORDS && !params_memory[lines][64]) lines++;
     if (lines != burst_position * 9) fail($sformatf("case %s: params.hex has %0d lines, expected %0d", name, lines, burst_position * 9));
+    lines = 0;
+    while (lines < MAX_BURST_WORDS && !determinant_memory[lines][4]) lines++;
+    if (lines != burst_position) fail($sformatf("case %s: determinants.hex has %0d lines, expected %0d", name, lines, burst_position));
 
     // the call pass runs on the mixture that is written back
     model_mismatches = 0;
@@ -466,8 +499,9 @@ module euphonium_tb;
     end
     if (model_mismatches > 4) fail($sformatf("case %s: bench call model disagrees on %0d calls", name, model_mismatches));
 
-    $display("case %s: %0d subtiles, %0d words, %0d calls, iter %0d, zero-weight solves %0d",
-             name, subtiles, word_position, call_position, vectors.iterations, vectors.zero_weight);
+    $display("case %s: %0d subtiles, %0d words, %0d calls, iter %0d, zero-weight solves %0d, D solves %0d, singular solves %0d",
+             name, subtiles, word_position, call_position, vectors.iterations, vectors.zero_weight, vectors.determinant_kept,
+             vectors.singular);
   endtask
 
   function automatic subtile_job copy_job(subtile_job job, int index);
@@ -486,6 +520,7 @@ module euphonium_tb;
     copy.seed_row = job.seed_row;
     copy.seed_first = 1'b1;
     copy.final_row = job.final_row;
+    copy.singular = job.singular;
     return copy;
   endfunction
 
@@ -1011,6 +1046,10 @@ module euphonium_tb;
     return total;
   endfunction
 
+  function automatic logic [31:0] expected_status(case_vectors vectors);
+    return (vectors.zero_weight ? ZERO_WT : 32'h0) | (vectors.singular ? SINGULAR : 32'h0);
+  endfunction
+
   task automatic check_idle_status(logic [31:0] status);
     check_register(STATUS_ADDRESS, status);
     check_register(BUSY_ADDRESS, 32'h0);
@@ -1084,7 +1123,7 @@ module euphonium_tb;
 
     wait_calls_done(estimated_cycles(vectors.jobs));
     check_finals(vectors.jobs, "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
   endtask
 
   // workload
@@ -1096,7 +1135,7 @@ module euphonium_tb;
     if (!uniform_iterations(vectors)) return;
     write_register(ITER_ADDRESS, 32'(vectors.iterations));
     run_jobs(vectors.jobs, estimated_cycles(vectors.jobs), "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
 
     instances_counted = 0;
     total = 0;
@@ -1177,7 +1216,7 @@ module euphonium_tb;
                order[2].last_word_edge, first_call_cycle[order[0].tag]);
     end
     check_finals(order, "final mixture");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
 
     // instance 3 runs one subtile and holds another, so a third of one cluster waits at the
     // dispatcher with its only data word, and the next header, for instance 5, must wait behind it
@@ -1193,10 +1232,10 @@ module euphonium_tb;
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
@@ -1205,8 +1244,182 @@ module euphonium_tb;
     check_register(STATUS_ADDRESS, 32'h0);
     run_jobs(vectors.jobs, estimated_cycles(vectors.jobs), "final mixture");
     if (!vectors.zero_weight) fail("corner vectors keep no component for zero weight, so STATUS.ZERO_WT is not exercised");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    if (!vectors.determinant_kept) fail("corner vectors keep no component for a non-positive determinant");
+    if (!vectors.singular) fail("corner vectors have no non-positive determinant, so STATUS.SINGULAR is not exercised");
+    check_idle_status(expected_status(vectors));
     write_register(STATUS_ADDRESS, ZERO_WT);
+    check_register(STATUS_ADDRESS, SINGULAR);
+    write_register(STATUS_ADDRESS, SINGULAR);
+    check_register(STATUS_ADDRESS, 32'h0);
+    zero_weight_determinant();
+    singular_sweep(vectors);
+  endtask
+
+  // subtile 77 with one iteration, seeded with four equal components at (40000, 40000),
+  // (40000, 8000), (8000, 40000) and (8000, 8000); component 3 takes a single cluster, so s0 is
+  // below 65536 and its variances, floored at one, give a negative determinant
+  function automatic subtile_job zero_weight_determinant_job();
+    subtile_job job;
+    logic [31:0] seed_words [16] = '{
+      32'h9c40_9c40, 32'h60d1_60d1, 32'h126c_0000, 32'h0000_0fec,
+      32'h1f40_9c40, 32'h60d1_60d1, 32'h126c_0000, 32'h0000_0fec,
+      32'h9c40_1f40, 32'h60d1_60d1, 32'h126c_0000, 32'h0000_0fec,
+      32'h1f40_1f40, 32'h60d1_60d1, 32'h126c_0000, 32'h0000_0fec};
+    logic [31:0] final_words [16] = '{
+      32'h8a63_8c4e, 32'h595b_7711, 32'h1767_325c, 32'h0000_0ffc,
+      32'h2060_9d02, 32'h5597_5b5a, 32'h0727_4f28, 32'h0000_0008,
+      32'h9cbd_21bf, 32'h043d_68ab, 32'hd113_d5dd, 32'h0000_000a,
+      32'h1f40_1f40, 32'h60d1_60d1, 32'h126c_0000, 32'h0000_0fec};
+    logic [63:0] data_words [4] = '{
+      64'h215a_9df4_9c4d_999c, 64'h9caf_9e41_9be3_2194,
+      64'h9d98_21ec_1f67_9c11, 64'h662a_6d0a_5138_347c};
+    logic [7:0] calls [8] = '{8'h3f, 8'h7f, 8'hbf, 8'h3f, 8'h7f, 8'hbf, 8'hff, 8'h3f};
+    job = new();
+    job.source = "zero weight determinant";
+    job.position = 0;
+    job.index = 77;
+    job.count = 8;
+    job.iterations = 1;
+    job.instance_number = job.index % INSTANCES;
+    job.address = job.index / INSTANCES;
+    job.seed_first = 1'b1;
+    job.singular = 1'b1;
+    foreach (seed_words[j]) job.seed_row[32 * j +: 32] = seed_words[j];
+    foreach (final_words[j]) job.final_row[32 * j +: 32] = final_words[j];
+    job.words.push_back({1'b0, header_word(job.index, job.count)});
+    foreach (data_words[w]) job.words.push_back({w == $size(data_words) - 1, data_words[w]});
+    foreach (calls[c]) job.calls.push_back(calls[c]);
+    return job;
+  endfunction
+
+  // a component kept for zero weight whose determinant is not positive must set SINGULAR as well
+  task automatic zero_weight_determinant();
+    subtile_job job;
+    subtile_job alone [$];
+    logic [31:0] iterations;
+    logic [511:0] saved_row;
+    logic [31:0] data;
+    logic [1:0] response;
+    job = zero_weight_determinant_job();
+    alone.push_back(job);
+    for (int c = 0; c < job.count; c++) begin
+      if (job_model_call(job, job.final_row, c) != job.calls[c]) begin
+        fail($sformatf("subtile 77 cluster %0d: bench call model gives %02h, expected %02h",
+                       c, job_model_call(job, job.final_row, c), job.calls[c]));
+      end
+    end
+
+    // state to put back
+    axi_read(ITER_ADDRESS, iterations, response);
+    if (response !== OKAY) fail($sformatf("read of ITER: response %0d", response));
+    for (int j = 0; j < 16; j++) begin
+      axi_read(window_address(job.instance_number, job.address, j), data, response);
+      if (response !== OKAY) fail($sformatf("read of instance %0d address %0d word %0d: response %0d", job.instance_number, job.address, j, response));
+      saved_row[32 * j +: 32] = data;
+    end
+
+    write_register(ITER_ADDRESS, 32'h1);
+    write_row(job.instance_number, job.address, job.seed_row);
+    write_register(STATUS_ADDRESS, 32'hF);
+    check_register(STATUS_ADDRESS, 32'h0);
+
+    expect_job(job);
+    stream_job(job);
+    wait_calls_done(estimated_cycles(alone));
+    check_row(job.instance_number, job.address, job.final_row, "final mixture of subtile 77");
+    expect_status_then_clear(ZERO_WT | SINGULAR, "subtile 77, component 3 kept for zero weight with a non-positive determinant");
+
+    write_register(ITER_ADDRESS, iterations);
+    write_row(job.instance_number, job.address, saved_row);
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
+  // the clear against the flag's event: the first subtile that sets SINGULAR when run alone is
+  // run again until its last event falls in the cycle in which the clear acts, found by
+  // bisection on the lead, and then one cycle either side of it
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
+      if (kept != vectors.jobs[j].singular) begin
+        fail($sformatf("subtile %0d alone: STATUS.SINGULAR %0d, expected %0d", vectors.jobs[j].index, kept, vectors.jobs[j].singular));
+      end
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
 
@@ -1218,7 +1431,7 @@ module euphonium_tb;
     if (response !== OKAY || data !== expected) begin
       fail($sformatf("%s: STATUS expected %08h, seen %08h response %0d", what, expected, data, response));
     end
-    write_register(STATUS_ADDRESS, 32'h7);
+    write_register(STATUS_ADDRESS, 32'hF);
     check_register(STATUS_ADDRESS, 32'h0);
   endtask
 
@@ -1467,8 +1680,8 @@ module euphonium_tb;
     words.push_back({1'b1, header_word(6, 2)});
     run_after(words, 1, synthetic_job(33 * INSTANCES + 6, 24, seed), LAST_ERR, "missing in_last");
 
-    // reserved status bit
-    write_register(STATUS_ADDRESS, 32'h8);
+    // reserved status bits
+    write_register(STATUS_ADDRESS, 32'hFFFF_FFF0);
     check_register(STATUS_ADDRESS, 32'h0);
     check_idle_status(32'h0);
     check_row(1, 30, seed, "mixture after ITER = 0");
@@ -1707,7 +1920,7 @@ module euphonium_tb;
     stream_jobs(others);
     wait_calls_done(estimated_cycles(vectors.jobs));
     check_finals(vectors.jobs, "final mixture after reset");
-    check_idle_status(vectors.zero_weight ? ZERO_WT : 32'h0);
+    check_idle_status(expected_status(vectors));
   endtask
 
   task automatic stream_after_reset(subtile_job job, int expected_edge, ref bit hold);
@@ -2091,7 +2304,7 @@ module euphonium_tb;
       logic [1:0] response;
       int axi_edge;
       int taken;
-      write_register(STATUS_ADDRESS, 32'h7);
+      write_register(STATUS_ADDRESS, 32'hF);
       check_register(STATUS_ADDRESS, 32'h0);
       clk_step();
       axi_edge = next_aclk_edge() + 30;

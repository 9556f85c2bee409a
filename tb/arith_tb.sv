// Fit arithmetic unit bench
module arith_tb;
  import as_pkg::*;

  localparam int RECIPROCAL_LATENCY = 3;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_LATENCY = 16;
  localparam int REPORT_EVERY = 1000;
  localparam int REPORT_MISSES = 10;
  localparam int MAX_GAP = 4;

  typedef struct packed {
    logic [7:0] x;
    logic [15:0] y;
    logic [15:0] z;
    logic [15:0] xx;
    logic [23:0] xy;
    logic [31:0] yy;
    logic [23:0] xz;
    logic [31:0] zz;
  } term_vector_t;

  typedef struct packed {
    logic [1:0] pad;
    logic [4:0] n;
    logic [11:0] sx;
    logic [19:0] sxx;
    logic [19:0] sy;
    logic [27:0] sxy;
    logic [34:0] syy;
    logic [19:0] sz;
    logic [27:0] sxz;
    logic [34:0] szz;
    logic check_recip;
    logic zero_det;
    logic [61:0] n_y;
    logic [61:0] n_z;
    logic [4:0] shift;
    logic [15:0] recip;
  } solver_vector_t;

  typedef struct packed {
    logic [2:0] pad;
    logic [27:0] divisor;
    logic [4:0] shift;
    logic [15:0] recip;
  } reciprocal_vector_t;

  typedef struct packed {
    logic [2:0] pad;
    logic [61:0] n_y;
    logic [61:0] n_z;
    logic [4:0] shift;
    logic [15:0] recip;
    logic [4:0] n;
    logic [15:0] kept_mask;
    logic [7:0] w_hit;
    logic [7:0] w_hole;
    logic [7:0] w_chi;
    logic cap_en;
    logic [11:0] cap;
    logic [15:0] chi;
    logic [11:0] score;
    logic [5:0] bucket;
  } scorer_vector_t;

  term_vector_t term_vectors [MAX_VECTORS];
  solver_vector_t solver_vectors [MAX_VECTORS];
  reciprocal_vector_t reciprocal_vectors [MAX_VECTORS];
  scorer_vector_t scorer_vectors [MAX_VECTORS];
  logic [31:0] counts [4];

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Units under test
  term_vector_t term_in;
  term_vector_t term_out;

  term_unit u_term (
    .clk(clk),
    .x(term_in.x),
    .y(term_in.y),
    .z(term_in.z),
    .x_out(term_out.x),
    .xx(term_out.xx),
    .y_out(term_out.y),
    .xy(term_out.xy),
    .yy(term_out.yy),
    .z_out(term_out.z),
    .xz(term_out.xz),
    .zz(term_out.zz)
  );

  solver_vector_t solver_in;
  solver_vector_t solver_out;
  logic solver_start;
  logic solver_done;

  fit_solver u_solver (
    .clk(clk),
    .start(solver_start),
    .n(solver_in.n),
    .sx(solver_in.sx),
    .sxx(solver_in.sxx),
    .sy(solver_in.sy),
    .sxy(solver_in.sxy),
    .syy(solver_in.syy),
    .sz(solver_in.sz),
    .sxz(solver_in.sxz),
    .szz(solver_in.szz),
    .done(solver_done),
    .zero_det(solver_out.zero_det),
    .n_y(solver_out.n_y),
    .n_z(solver_out.n_z),
    .shift(solver_out.shift),
    .recip(solver_out.recip)
  );

  reciprocal_vector_t reciprocal_in;
  reciprocal_vector_t reciprocal_out;

  reciprocal u_reciprocal (
    .clk(clk),
    .divisor(reciprocal_in.divisor),
    .shift(reciprocal_out.shift),
    .recip(reciprocal_out.recip)
  );

  scorer_vector_t scorer_in;
  scorer_vector_t scorer_out;
  logic scorer_start;

  scorer u_scorer (
    .clk(clk),
    .start(scorer_start),
    .n_y(scorer_in.n_y),
    .n_z(scorer_in.n_z),
    .shift(scorer_in.shift),
    .recip(scorer_in.recip),
    .n(scorer_in.n),
    .kept_mask(scorer_in.kept_mask),
    .w_hit(scorer_in.w_hit),
    .w_hole(scorer_in.w_hole),
    .w_chi(scorer_in.w_chi),
    .cap_en(scorer_in.cap_en),
    .cap(scorer_in.cap),
    .chi(scorer_out.chi),
    .score(scorer_out.score),
    .bucket(scorer_out.bucket)
  );

  int misses [4];
  int checked [4];
  string unit_names [4] = '{"term", "solver", "reciprocal", "scorer"};

  // Vectors of the solver and the scorer start at least two cycles apart,
  // with random gaps. Each start is queued with the cycle its outputs are due.
  // The first start waits until the start lines inside have filled with
  // zeros, as they do in the engine's reset.
  typedef struct {
    int index;
    int due;
  } start_t;

  start_t solver_line [$];
  start_t scorer_line [$];
  int solver_next;
  int scorer_next;
  int solver_free;
  int scorer_free;
  logic [31:0] gap_state;

  // Count a compared vector and report the first misses
  function automatic void tally(input int unit, input int index, input bit miss, input string detail);
    checked[unit]++;
    if (miss) begin
      misses[unit]++;
      if (misses[unit] <= REPORT_MISSES) begin
        $display("%s vector %0d: %s", unit_names[unit], index, detail);
      end
    end
    if (checked[unit] % REPORT_EVERY == 0) begin
      $display("%s: %0d of %0d checked, %0d missed", unit_names[unit], checked[unit], counts[unit], misses[unit]);
    end
  endfunction

  // Compare the outputs that left the units this cycle
  task automatic check_outputs(input int cycle);
    int index;
    bit miss;
    bit due;

    index = cycle - TERM_LATENCY;
    if (index >= 0 && index < int'(counts[0])) begin
      miss = term_out !== term_vectors[index];
      tally(0, index, miss, $sformatf("got %h, expected %h", term_out, term_vectors[index]));
      if (index == int'(counts[0]) - 1) begin
        $display("term: last output in cycle %0d", cycle);
      end
    end

    due = solver_line.size() > 0 && solver_line[0].due == cycle;
    if (cycle >= SOLVER_LATENCY && solver_done !== due) begin
      misses[1]++;
      if (misses[1] <= REPORT_MISSES) begin
        $display("solver: done is %b in cycle %0d, expected %b", solver_done, cycle, due);
      end
    end
    if (due) begin
      index = solver_line.pop_front().index;
      if (index == int'(counts[1]) - 1) begin
        $display("solver: last output in cycle %0d", cycle);
      end
      miss = solver_out.zero_det !== solver_vectors[index].zero_det
          || solver_out.n_y !== solver_vectors[index].n_y
          || solver_out.n_z !== solver_vectors[index].n_z;
      if (solver_vectors[index].check_recip) begin
        miss = miss || solver_out.shift !== solver_vectors[index].shift || solver_out.recip !== solver_vectors[index].recip;
      end
      tally(1, index, miss, $sformatf("got zero %b N %h %h e %0d r1 %h, expected zero %b N %h %h e %0d r1 %h",
        solver_out.zero_det, solver_out.n_y, solver_out.n_z, solver_out.shift, solver_out.recip,
        solver_vectors[index].zero_det, solver_vectors[index].n_y, solver_vectors[index].n_z,
        solver_vectors[index].shift, solver_vectors[index].recip));
    end

    index = cycle - RECIPROCAL_LATENCY;
    if (index >= 0 && index < int'(counts[2])) begin
      miss = reciprocal_out.shift !== reciprocal_vectors[index].shift || reciprocal_out.recip !== reciprocal_vectors[index].recip;
      tally(2, index, miss, $sformatf("m %h: got e %0d r1 %h, expected e %0d r1 %h", reciprocal_vectors[index].divisor,
        reciprocal_out.shift, reciprocal_out.recip, reciprocal_vectors[index].shift, reciprocal_vectors[index].recip));
    end

    if (scorer_line.size() > 0 && scorer_line[0].due == cycle) begin
      index = scorer_line.pop_front().index;
      miss = scorer_out.chi !== scorer_vectors[index].chi
          || scorer_out.score !== scorer_vectors[index].score
          || scorer_out.bucket !== scorer_vectors[index].bucket;
      tally(3, index, miss, $sformatf("got chi %0d score %0d bucket %0d, expected chi %0d score %0d bucket %0d",
        scorer_out.chi, scorer_out.score, scorer_out.bucket,
        scorer_vectors[index].chi, scorer_vectors[index].score, scorer_vectors[index].bucket));
    end
  endtask

  // Give the cycle of the next start, two cycles on or a few more. A
  // xorshift of its own keeps the gaps the same in every simulator.
  function automatic int next_start(input int cycle);
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
    return cycle + 2 + (gap_state[8] ? int'(gap_state[3:0]) % (MAX_GAP + 1) : 0);
  endfunction

  // Present the next vector of every unit. The term unit and the reciprocal
  // take one a cycle, and their inputs are zero once they have run out. The
  // solver and the scorer see unknown inputs between their starts.
  task automatic drive_inputs(input int cycle);
    term_in = cycle < int'(counts[0]) ? term_vectors[cycle] : '0;
    reciprocal_in = cycle < int'(counts[2]) ? reciprocal_vectors[cycle] : '0;

    solver_start = 1'b0;
    solver_in = 'x;
    if (cycle == solver_free && solver_next < int'(counts[1])) begin
      solver_start = 1'b1;
      solver_in = solver_vectors[solver_next];
      solver_line.push_back('{index: solver_next, due: cycle + SOLVER_LATENCY});
      solver_next++;
      solver_free = next_start(cycle);
    end

    scorer_start = 1'b0;
    scorer_in = 'x;
    if (cycle == scorer_free && scorer_next < int'(counts[3])) begin
      scorer_start = 1'b1;
      scorer_in = scorer_vectors[scorer_next];
      scorer_line.push_back('{index: scorer_next, due: cycle + SCORER_LATENCY});
      scorer_next++;
      scorer_free = next_start(cycle);
    end
  endtask

  // Dump the term unit and the solver for a power estimate on request
  initial begin
    string vcd;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $display("dumping the term unit and the solver to %s", vcd);
      $dumpfile(vcd);
      $dumpvars(0, u_term);
      $dumpvars(0, u_solver);
    end
  end

  initial begin
    string folder;
    int seed;
    int cycle;
    int total_misses;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/arith";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    gap_state = 32'(seed) | 32'h1;
    $display("reading vectors from %s", folder);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/term.hex"}, term_vectors, 0, counts[0] - 1);
    $readmemh({folder, "/solver.hex"}, solver_vectors, 0, counts[1] - 1);
    $readmemh({folder, "/reciprocal.hex"}, reciprocal_vectors, 0, counts[2] - 1);
    $readmemh({folder, "/scorer.hex"}, scorer_vectors, 0, counts[3] - 1);

    for (int unit = 0; unit < 4; unit++) begin
      $display("%s: %0d vectors", unit_names[unit], counts[unit]);
      if ($isunknown(counts[unit]) || counts[unit] == 0 || counts[unit] > MAX_VECTORS) begin
        $display("ARITH FAIL: %s vector count %0d out of range", unit_names[unit], counts[unit]);
        $fatal(1);
      end
    end
    $display("latencies: term %0d, solver %0d, reciprocal %0d, scorer %0d, gap seed %0d",
      TERM_LATENCY, SOLVER_LATENCY, RECIPROCAL_LATENCY, SCORER_LATENCY, seed);

    // Stream the vectors in until every unit has run out and its last outputs are due
    solver_next = 0;
    scorer_next = 0;
    solver_free = SOLVER_LATENCY + SCORER_LATENCY;
    scorer_free = SOLVER_LATENCY + SCORER_LATENCY;
    cycle = 0;
    while (cycle < int'(counts[0]) + MAX_LATENCY || cycle < int'(counts[2]) + MAX_LATENCY
        || solver_next < int'(counts[1]) || scorer_next < int'(counts[3])
        || solver_line.size() > 0 || scorer_line.size() > 0) begin
      @(negedge clk);
      check_outputs(cycle);
      drive_inputs(cycle);
      cycle++;
    end
    $display("ran %0d cycles", cycle);

    total_misses = 0;
    for (int unit = 0; unit < 4; unit++) begin
      $display("%s: %0d checked, %0d missed", unit_names[unit], checked[unit], misses[unit]);
      total_misses += misses[unit];
      if (checked[unit] == 0 || checked[unit] != int'(counts[unit])) begin
        $display("%s: %0d of %0d vectors checked", unit_names[unit], checked[unit], counts[unit]);
        total_misses++;
      end
    end

    if (total_misses == 0) begin
      $display("ARITH PASS");
      $finish;
    end else begin
      $display("ARITH FAIL");
      $fatal(1);
    end
  end

endmodule

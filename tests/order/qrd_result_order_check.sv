// Result order at the output slots
//
// Bound into qrd_slot_tracker, this checker follows every result that reaches
// the strip from the top row of tiles. It keeps its own table of the groups:
// each slot's allocation order, its mode and the 16 results that each of its
// valid contexts must deliver, as the specification's Data flow and Array and
// tile (result chain) describe them.
//
// It stops the run with $error when a result arrives for a slot that holds no
// group, or for a group that already has all its results, and when a slot is
// allocated again while its group still waits for results. Either means that
// a result was written into another group's place.
//
// It counts the results that overtake an earlier group: a result of group g
// that arrives while a group allocated before g still waits for some of its
// own. A Cholesky group that follows a QR group ends its rows earlier, so its
// results climb the chains among those of the QR group (the case of two groups
// of different modes in flight). The final line gives the counts, which
// tests/order/run.sh judges.
module qrd_result_order_check #(
  parameter int D = 8
) (
  input logic        clk,
  input logic        reset,
  input logic        allocate,
  input logic        allocate_chol,
  input logic [3:0]  allocate_size,
  input logic [2:0]  allocate_slot,
  input logic [3:0]  result_valid,
  input logic [11:0] result_slot
);

  localparam int SLOTS = 32 / D;

  int unsigned order [SLOTS];
  int unsigned wanted [SLOTS];
  int unsigned arrived [SLOTS];
  bit          chol [SLOTS];
  int unsigned next_order = 1;
  int unsigned results = 0;
  int unsigned overtakes = 0;
  int unsigned chol_over_qr = 0;
  int unsigned groups = 0;
  int unsigned mixed_groups = 0;

  always @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        order[s] = 0;
        wanted[s] = 0;
        arrived[s] = 0;
        chol[s] = 1'b0;
      end
      next_order = 1;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (result_valid[j]) begin
          automatic int unsigned s = int'(result_slot[3*j +: 3]);
          automatic bit overtook = 1'b0;
          automatic bit over_qr = 1'b0;
          results++;
          if (s >= SLOTS || wanted[s] == 0) begin
            $error("ORDER: column %0d sent a result for slot %0d, which holds no group", j, s);
          end else if (arrived[s] >= wanted[s]) begin
            $error("ORDER: column %0d sent a result for slot %0d, whose group already has its %0d results",
                   j, s, wanted[s]);
          end else begin
            arrived[s]++;
            for (int t = 0; t < SLOTS; t++) begin
              if (t != s && wanted[t] != 0 && arrived[t] < wanted[t] && order[t] < order[s]) begin
                overtook = 1'b1;
                if (chol[s] && !chol[t]) over_qr = 1'b1;
              end
            end
            if (overtook) overtakes++;
            if (over_qr) chol_over_qr++;
          end
        end
      end
      if (allocate) begin
        automatic int unsigned s = int'(allocate_slot);
        if (s >= SLOTS) begin
          $error("ORDER: group allocated to slot %0d of %0d", s, SLOTS);
        end else begin
          if (wanted[s] != 0 && arrived[s] < wanted[s])
            $error("ORDER: slot %0d allocated again with %0d of its group's %0d results missing",
                   s, wanted[s] - arrived[s], wanted[s]);
          for (int t = 0; t < SLOTS; t++) begin
            if (t != s && wanted[t] != 0 && arrived[t] < wanted[t] && chol[t] != allocate_chol) begin
              mixed_groups++;
              break;
            end
          end
          order[s] = next_order;
          next_order++;
          wanted[s] = 16 * int'(allocate_size);
          arrived[s] = 0;
          chol[s] = allocate_chol;
          groups++;
        end
      end
    end
  end

  final begin
    $display("ORDER groups %0d results %0d overtaking %0d cholesky_over_qr %0d mode_changes_in_flight %0d",
             groups, results, overtakes, chol_over_qr, mixed_groups);
  end

endmodule

bind qrd_slot_tracker qrd_result_order_check #(
  .D (D)
) u_result_order_check (
  .clk           (clk),
  .reset         (reset),
  .allocate      (allocate),
  .allocate_chol (allocate_chol),
  .allocate_size (allocate_size),
  .allocate_slot (allocate_slot),
  .result_valid  (result_valid),
  .result_slot   (result_slot)
);

// Row schedule of the input side
//
// A counter walks the 12*D row slots of a group, row k of context s in slot
// k*D + s. The slot's token runs down a pipeline shared by the four columns:
// stage 1 looks up the matrix's shift and exponent, stage 2 drives the bank
// read of the even rows, stage 4 meets the read data and stage 5 the aligned
// sigma. The bank read is known two edges before the macro sees it, which lets
// the input port close its ready in time.
module qrd_row_schedule #(
  parameter int D = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        start_chol,
  input  logic [2:0]  start_slot,
  input  logic [3:0]  start_size,
  input  logic [5:0]  start_first,
  input  logic [15:0] start_sigma_mantissa,
  input  logic [5:0]  start_sigma_exponent,
  output logic        schedule_free,
  output logic        read_planned,

  output logic [5:0]  exponent_index,
  input  logic [11:0] exponent_value,

  output logic        bank_read,
  output logic [7:0]  bank_address,

  output logic        place_write,
  output logic [2:0]  place_slot,
  output logic [3:0]  place_ctx,
  output logic [6:0]  place_exponent,

  output logic        ring_release,
  output logic [3:0]  ring_release_count,

  output logic        stage4_active,
  output logic        stage4_odd,
  output logic [4:0]  stage4_shift,

  output logic        stage5_valid,
  output logic        stage5_chol,
  output logic [3:0]  stage5_row,
  output logic [2:0]  stage5_slot,
  output logic [3:0]  stage5_ctx,
  output logic [19:0] stage5_sigma
);

  // Counter and group descriptor
  logic        active;
  logic [3:0]  row;
  logic [3:0]  ctx;
  logic        chol;
  logic [2:0]  slot;
  logic [3:0]  size;
  logic [5:0]  first;
  logic [15:0] sigma_mantissa;
  logic [5:0]  sigma_exponent;
  logic        last_slot;
  logic        ctx_last;

  assign ctx_last = (ctx == 4'(D - 1));
  assign last_slot = active & (row == 4'd11) & ctx_last;
  assign schedule_free = ~active | last_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      row <= 4'd0;
      ctx <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      row <= 4'd0;
      ctx <= 4'd0;
    end else if (active) begin
      if (ctx_last) begin
        ctx <= 4'd0;
        row <= row + 4'd1;
        if (row == 4'd11)
          active <= 1'b0;
      end else begin
        ctx <= ctx + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chol <= start_chol;
      slot <= start_slot;
      size <= start_size;
      first <= start_first;
      sigma_mantissa <= start_sigma_mantissa;
      sigma_exponent <= start_sigma_exponent;
    end
  end

  // Stage 0 decode
  logic context_valid;
  logic row_valid;
  logic read_0;

  assign context_valid = active & (ctx < size);
  assign row_valid = context_valid & (~chol | (row < 4'd4));
  assign read_0 = context_valid & ~row[0] & (chol ? (row < 4'd4) : (row < 4'd8));
  assign read_planned = read_0;

  // Stage 1
  logic        active_1;
  logic        valid_1;
  logic        read_1;
  logic        end_1;
  logic [3:0]  row_1;
  logic [3:0]  ctx_1;
  logic        chol_1;
  logic [2:0]  slot_1;
  logic [3:0]  size_1;
  logic [5:0]  index_1;
  logic [15:0] sigma_mantissa_1;
  logic [5:0]  sigma_exponent_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_1 <= 1'b0;
      valid_1 <= 1'b0;
      read_1 <= 1'b0;
      end_1 <= 1'b0;
    end else begin
      active_1 <= active;
      valid_1 <= row_valid;
      read_1 <= read_0;
      end_1 <= last_slot;
    end
  end

  always_ff @(posedge clk) begin
    row_1 <= row;
    ctx_1 <= ctx;
    chol_1 <= chol;
    slot_1 <= slot;
    size_1 <= size;
    index_1 <= first + 6'(ctx);
    sigma_mantissa_1 <= sigma_mantissa;
    sigma_exponent_1 <= sigma_exponent;
  end

  assign exponent_index = index_1;

  // Stage 2: bank read and exponent
  logic        active_2;
  logic        valid_2;
  logic        end_2;
  logic [3:0]  row_2;
  logic [3:0]  ctx_2;
  logic        chol_2;
  logic [2:0]  slot_2;
  logic [3:0]  size_2;
  logic [4:0]  shift_2;
  logic [6:0]  exponent_2;
  logic [15:0] sigma_mantissa_2;
  logic [5:0]  sigma_exponent_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_2 <= 1'b0;
      valid_2 <= 1'b0;
      bank_read <= 1'b0;
      end_2 <= 1'b0;
    end else begin
      active_2 <= active_1;
      valid_2 <= valid_1;
      bank_read <= read_1;
      end_2 <= end_1;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= {index_1, row_1[2:1]};
    row_2 <= row_1;
    ctx_2 <= ctx_1;
    chol_2 <= chol_1;
    slot_2 <= slot_1;
    size_2 <= size_1;
    shift_2 <= exponent_value[11:7];
    exponent_2 <= exponent_value[6:0];
    sigma_mantissa_2 <= sigma_mantissa_1;
    sigma_exponent_2 <= sigma_exponent_1;
  end

  // Each context's exponent is kept for the output side. The ring slots are
  // free again once the group's last lookup is done.
  assign place_write = valid_2 & (row_2 == 4'd0);
  assign place_slot = slot_2;
  assign place_ctx = ctx_2;
  assign place_exponent = exponent_2;
  assign ring_release = end_2;
  assign ring_release_count = size_2;

  // Stages 3 and 4
  logic        active_3;
  logic        valid_3;
  logic [3:0]  row_3;
  logic [3:0]  ctx_3;
  logic        chol_3;
  logic [2:0]  slot_3;
  logic [4:0]  shift_3;
  logic        valid_4;
  logic [3:0]  row_4;
  logic [3:0]  ctx_4;
  logic        chol_4;
  logic [2:0]  slot_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_3 <= 1'b0;
      valid_3 <= 1'b0;
      stage4_active <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      active_3 <= active_2;
      valid_3 <= valid_2;
      stage4_active <= active_3;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    row_3 <= row_2;
    ctx_3 <= ctx_2;
    chol_3 <= chol_2;
    slot_3 <= slot_2;
    shift_3 <= shift_2;
    row_4 <= row_3;
    ctx_4 <= ctx_3;
    chol_4 <= chol_3;
    slot_4 <= slot_3;
    stage4_shift <= shift_3;
  end

  assign stage4_odd = row_4[0];

  // Stage 5
  always_ff @(posedge clk) begin
    if (reset)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= valid_4;
  end

  always_ff @(posedge clk) begin
    stage5_row <= row_4;
    stage5_ctx <= ctx_4;
    stage5_chol <= chol_4;
    stage5_slot <= slot_4;
  end

  // Sigma in each matrix's internal units, three stages from stage 2
  qrd_sigma_align u_sigma_align (
    .clk            (clk),
    .sigma_mantissa (sigma_mantissa_2),
    .sigma_exponent (sigma_exponent_2),
    .exponent       (exponent_2),
    .sigma          (stage5_sigma)
  );

endmodule

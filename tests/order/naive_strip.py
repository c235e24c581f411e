"""Copy rtl/ into OUT with a strip that ignores the slot carried by the results.

    python3 tests/order/naive_strip.py OUT
    ORDER_RTL=OUT tests/order/run.sh build/order_naive      (must fail)

The copy's output banks write every result into the slot of the oldest group
that still waits for results, and move on to the next slot once that group has
all of its 16 results a context: a strip that advances its group slot after
each group's results. It is the design that the result tags of the
specification's Data flow rule out. Runs with groups of one mode pass on it;
the check's mixed_modes run must fail on it.
"""

import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

NAIVE = """
  // Result slot of a strip that ignores the results' own slot (tests/order/naive_strip.py)
  localparam int NAIVE_SLOTS = 32 / D;
  logic [2:0] naive_slot;
  logic [7:0] naive_count;
  logic [3:0] naive_size [NAIVE_SLOTS];
  logic [7:0] naive_sum;
  assign naive_sum = naive_count + 8'(res_valid[0][0]) + 8'(res_valid[0][1])
                   + 8'(res_valid[0][2]) + 8'(res_valid[0][3]);
  always_ff @(posedge clk) begin
    if (group_start)
      naive_size[slot_index] <= group_size;
    if (core_reset) begin
      naive_slot <= 3'd0;
      naive_count <= 8'd0;
    end else if (naive_sum >= {naive_size[naive_slot], 4'b0000} && naive_sum != 8'd0) begin
      naive_count <= naive_sum - {naive_size[naive_slot], 4'b0000};
      naive_slot <= (naive_slot == 3'(NAIVE_SLOTS - 1)) ? 3'd0 : naive_slot + 3'd1;
    end else begin
      naive_count <= naive_sum;
    end
  end

"""


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out)
    top = out / "top" / "qrd_top.sv"
    text = top.read_text()
    anchor = "  for (genvar j = 0; j < 4; j++) begin : g_output\n"
    port = "      .res_slot     (res_slot[0][j]),\n"
    if text.count(anchor) != 1 or text.count(port) != 1:
        sys.exit("naive_strip: qrd_top.sv no longer has the output-bank text this script edits")
    text = text.replace(anchor, NAIVE + anchor)
    text = text.replace(port, "      .res_slot     (naive_slot),\n")
    top.write_text(text)
    print(f"naive strip written to {out}")


if __name__ == "__main__":
    main()

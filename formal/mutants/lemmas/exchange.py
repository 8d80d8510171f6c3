#!/usr/bin/env python3
# ============================================================
# exchange.py  Writes exchange.v, the exchange FIFO invariants
# ============================================================

from pathlib import Path

STAGES = ["input", "window", "delta", "weight", "cost", "pick", "best", "result", "level", "blend"]

# Exchange FIFOs: name, pushing lane and its side, popping lane and its side
FIFOS = [
    ("u_east_fifo1", 0, "east", 1, "left"),
    ("u_east_fifo2", 1, "east", 2, "left"),
    ("u_east_fifo3", 2, "east", 3, "left"),
    ("u_west_fifo0", 1, "west", 0, "right"),
    ("u_west_fifo1", 2, "west", 1, "right"),
    ("u_west_fifo2", 3, "west", 2, "right"),
]

COUNTERS = [("reset_core_seen", 1), ("reset_hclk_seen", 1), ("reset_core_after", 6),
            ("reset_hclk_after", 5), ("reset_core_final", 2), ("reset_released", 1)]

LANE_SIGNALS = [("take_col", 10), ("take_row", 12), ("front_done", 1), ("last_sent", 1), ("pass_done", 1),
                ("port_state", 2), ("u_input_skid__in_ready_reg", 1), ("u_input_skid__out_valid_reg", 1),
                ("u_input_skid__spare_valid", 1)]
LANE_SIGNALS += [(f"{stage}_valid", 1) for stage in STAGES]
LANE_SIGNALS += [(f"{stage}_position", 6) for stage in STAGES]

OTHER_SIGNALS = [
    ("u_pass_sequencer__col_last", 10), ("u_pass_sequencer__col_next_to_last", 10),
    ("u_pass_sequencer__row_last", 12), ("u_pass_sequencer__running", 1),
    ("u_pass_sequencer__pass_start", 1), ("u_pass_sequencer__frame_busy", 1),
    ("u_pass_sequencer__exchange_error", 1),
    ("u_config_crossing__config_core", 182), ("u_config_crossing__holding", 182),
    ("u_config_crossing__owned_state", 2), ("u_config_crossing__request_hclk", 1),
    ("u_config_crossing__u_sync_request__first_stage", 1),
    ("u_config_crossing__u_sync_request__second_stage", 1),
    ("u_config_crossing__frame_core", 1), ("u_config_crossing__frame_start_core", 1),
    ("u_config_crossing__taken_core", 1), ("u_config_crossing__draining", 1),
    ("u_config_crossing__done_core", 1), ("u_config_crossing__exchange_pending", 1),
    ("u_config_crossing__exchange_core", 1),
    ("u_config_crossing__u_sync_exchange__first_stage", 1),
    ("u_config_crossing__u_sync_exchange__second_stage", 1),
    ("u_register_file__exchange_error", 1),
    ("core_rst", 1),
]


def pushers(lane):
    sides = []
    if lane < 3:
        sides.append("east")
    if lane > 0:
        sides.append("west")
    return sides


def main():
    ports = [f"  input [{w - 1}:0] miter__{n}" for n, w in COUNTERS]
    for lane in range(4):
        for name, width in LANE_SIGNALS:
            ports.append(f"  input [{width - 1}:0] gold__u_lane{lane}__{name}")
        for side in pushers(lane):
            ports.append(f"  input [0:0] gold__u_lane{lane}__{side}_pending")
            ports.append(f"  input [0:0] gold__u_lane{lane}__{side}_valid")
    for fifo, *_ in FIFOS:
        ports.append(f"  input [2:0] gold__{fifo}__count")
    for name, width in OTHER_SIGNALS:
        ports.append(f"  input [{width - 1}:0] gold__{name}")
    ports.append("  input [0:0] gate__u_register_file__exchange_error")

    lanes = []
    for lane in range(4):
        g = f"gold__u_lane{lane}__"
        connections = [f".{n}({g}{n})" for n, _ in LANE_SIGNALS[:9]]
        connections.append(".valid({" + ", ".join(f"{g}{s}_valid" for s in reversed(STAGES)) + "})")
        connections.append(".position({" + ", ".join(f"{g}{s}_position" for s in reversed(STAGES)) + "})")
        for side in ("east", "west"):
            if side in pushers(lane):
                connections += [f".{side}_pending({g}{side}_pending)", f".{side}_valid({g}{side}_valid)"]
            else:
                connections += [f".{side}_pending(1'b0)", f".{side}_valid(1'b0)"]
        connections += [".released(released)", ".held(held)", ".active(active)", ".core_reset(core_reset)",
                        ".col_last(col_last)",
                        ".col_next_to_last(col_next_to_last)", ".row_last(row_last)",
                        f".push_east(push_east[{3 * lane + 2}:{3 * lane}])",
                        f".push_west(push_west[{3 * lane + 2}:{3 * lane}])",
                        f".pop_left(pop_left[{3 * lane + 2}:{3 * lane}])",
                        f".pop_right(pop_right[{3 * lane + 2}:{3 * lane}])"]
        lanes.append(f"`ifndef WITHOUT_LANE{lane}\n"
                     f"  lane_invariants u_lane{lane} (\n    " + ",\n    ".join(connections) + "\n  );\n`endif")

    fifos = []
    for fifo, pusher, side, popper, pop_side in FIFOS:
        pending = f"gold__u_lane{pusher}__{side}_pending"
        valid = f"gold__u_lane{pusher}__{side}_valid"
        fifos.append(
            f"  // {fifo}: lane {pusher} {side}, lane {popper} {pop_side}\n"
            f"  always @* if (held || (released && !active)) assert (gold__{fifo}__count == 3'd0);\n"
            f"  wire [2:0] {fifo}_held = gold__{fifo}__count + {{2'd0, {pending}}} + {{2'd0, {valid}}};\n"
            f"  wire [2:0] {fifo}_owed = push_{side}[{3 * pusher + 2}:{3 * pusher}] - "
            f"pop_{pop_side}[{3 * popper + 2}:{3 * popper}];\n"
            f"  always @* if (released && active) assert ({fifo}_held == {fifo}_owed);")

    text = TEMPLATE.format(ports=",\n".join(ports), lanes="\n\n".join(lanes), fifos="\n\n".join(fifos),
                           name="lemma_exchange", extra="")
    Path(__file__).with_name("exchange.v").write_text(text)

    # Mutant 29 adds the acknowledge of the exchange event in both copies
    ack = ["u_config_crossing__exchange_ack_hclk", "u_config_crossing__u_sync_exchange_ack__first_stage",
           "u_config_crossing__u_sync_exchange_ack__second_stage"]
    ports += [f"  input [0:0] {side}__{name}" for side in ("gold", "gate") for name in ack]
    text = TEMPLATE.format(ports=",\n".join(ports), lanes="\n\n".join(lanes), fifos="\n\n".join(fifos),
                           name="lemma_exchange_ack", extra=ACK)
    Path(__file__).with_name("exchange_ack.v").write_text(text.replace(
        "// exchange.v  Invariants: exchange FIFOs empty at every pass end",
        "// exchange_ack.v  Exchange FIFO invariants, acknowledge kept low"))


ACK = """
  // ------------------------------------------------------------
  // Exchange acknowledge, with and without its reset
  // ------------------------------------------------------------

  always @* if (miter__reset_hclk_seen) assert (!gold__u_config_crossing__exchange_ack_hclk);
  always @* if (released || miter__reset_hclk_after >= 5'd3) assert (!gate__u_config_crossing__exchange_ack_hclk);
  always @* if (released || miter__reset_core_final != 2'd0) begin
    assert (!gold__u_config_crossing__u_sync_exchange_ack__first_stage);
    assert (!gate__u_config_crossing__u_sync_exchange_ack__first_stage);
  end
  always @* if (released || miter__reset_core_final >= 2'd2) begin
    assert (!gold__u_config_crossing__u_sync_exchange_ack__second_stage);
    assert (!gate__u_config_crossing__u_sync_exchange_ack__second_stage);
  end
"""


TEMPLATE = """// ============================================================
// exchange.v  Invariants: exchange FIFOs empty at every pass end
// ============================================================
// Generated by formal/mutants/lemmas/exchange.py

// A run that has proved the base and lane invariants on their own can take
// them as assumptions, which keeps the last induction small.
`ifdef ASSUME_BASE
`define BASE_RULE assume
`else
`define BASE_RULE assert
`endif
`ifdef ASSUME_LANES
`define LANE_RULE assume
`else
`define LANE_RULE assert
`endif

// Pixel flags and FIFO traffic of one lane. A pixel in stage j has the
// raster index T - c(j), where T counts the pixels taken in this pass and
// c(j) the valid stages from the input register up to j. Traffic counts
// are modulo 8, which the three-bit FIFO counts need.
module lane_invariants (
  input        released,
  input        held,
  input        active,
  input        core_reset,
  input  [9:0] col_last,
  input  [9:0] col_next_to_last,
  input [11:0] row_last,
  input  [9:0] take_col,
  input [11:0] take_row,
  input        front_done,
  input        last_sent,
  input        pass_done,
  input  [1:0] port_state,
  input        u_input_skid__in_ready_reg,
  input        u_input_skid__out_valid_reg,
  input        u_input_skid__spare_valid,
  input  [9:0] valid,
  input [59:0] position,
  input        east_pending,
  input        east_valid,
  input        west_pending,
  input        west_valid,
  output [2:0] push_east,
  output [2:0] push_west,
  output [2:0] pop_left,
  output [2:0] pop_right
);

  wire [15:0] width = {{6'd0, col_last}} + 16'd1;
  wire [15:0] rows  = {{4'd0, row_last}} + 16'd1;

  // Pixels ahead of stage j, and the coordinates of the pixel in it
  function [3:0] ahead(input [9:0] v, input integer j);
    integer k;
    begin
      ahead = 4'd0;
      for (k = 0; k <= j; k = k + 1)
        ahead = ahead + {{3'd0, v[k]}};
    end
  endfunction

  function [31:0] place(input [3:0] behind);
    reg [15:0] r;
    reg [15:0] c;
    begin
      if ({{6'd0, take_col}} >= {{12'd0, behind}}) begin
        r = {{4'd0, take_row}};
        c = {{6'd0, take_col}} - {{12'd0, behind}};
      end else begin
        r = {{4'd0, take_row}} - 16'd1;
        c = {{6'd0, take_col}} + width - {{12'd0, behind}};
      end
      place = {{r, c}};
    end
  endfunction

  function [5:0] flags(input [31:0] at);
    flags = {{at[31:16] == {{4'd0, row_last}}, at[31:16] == 16'd0, at[15:0] == {{6'd0, col_last}},
             at[15:0] == {{6'd0, col_next_to_last}}, at[15:0] == 16'd1, at[15:0] == 16'd0}};
  endfunction

  wire idle = (valid == 10'd0) && !east_pending && !east_valid && !west_pending && !west_valid;

  // Core reset taken, before release
  always @* if (held) begin
    `LANE_RULE (idle && !front_done && !last_sent && !pass_done);
    `LANE_RULE (take_col == 10'd0 && take_row == 12'd0);
    `LANE_RULE (port_state == 2'd0 && !u_input_skid__in_ready_reg && !u_input_skid__out_valid_reg &&
            !u_input_skid__spare_valid);
  end

  // Between passes
  always @* if (released && !active) begin
    `LANE_RULE (idle);
    `LANE_RULE (front_done || (port_state == 2'd0 && !u_input_skid__in_ready_reg &&
                           !u_input_skid__out_valid_reg && !u_input_skid__spare_valid));
  end

  // Counters and pipeline within a pass
  always @* if (released && active) begin
    `LANE_RULE (take_col <= col_last);
    `LANE_RULE ({{4'd0, take_row}} <= rows);
    `LANE_RULE (front_done == ({{4'd0, take_row}} == rows));
    `LANE_RULE (!front_done || take_col == 10'd0);
    `LANE_RULE (take_row != 12'd0 || {{6'd0, take_col}} >= {{12'd0, ahead(valid, 9)}});
    `LANE_RULE (!last_sent || (front_done && valid == 10'd0));
    `LANE_RULE (!pass_done || last_sent);
    `LANE_RULE (!east_pending || valid[7]);
    `LANE_RULE (!east_valid || valid[7] || valid[8]);
    `LANE_RULE (!west_pending || valid[7]);
    `LANE_RULE (!west_valid || valid[7] || valid[8]);
  end

  genvar j;
  for (j = 0; j < 10; j = j + 1) begin : g_stage
    always @* if (released && active && valid[j])
      `LANE_RULE (position[6 * j +: 6] == flags(place(ahead(valid, j))));
  end

  // Traffic so far: east pushes leave the best stage, left and right pops
  // leave the input register
  wire [31:0] past_best  = place(ahead(valid, 6));
  wire [31:0] past_input = place(ahead(valid, 0));
  wire [15:0] best_row   = past_best[31:16];
  wire [15:0] best_col   = past_best[15:0];
  wire [15:0] input_row  = past_input[31:16];
  wire [15:0] input_col  = past_input[15:0];

  wire [15:0] last_row   = rows - 16'd1;
  wire [15:0] east_count = 16'd2 * best_row + (best_col == width - 16'd1 ? 16'd1 : 16'd0);
  wire [15:0] west_count = 16'd2 * (best_row < last_row ? best_row : last_row) +
                           (best_row < last_row ? (best_col < 16'd2 ? best_col : 16'd2) : 16'd0);
  wire [15:0] left_count = 16'd2 * (input_row >= 16'd1 ? input_row - 16'd1 + (input_col > 16'd0 ? 16'd1 : 16'd0) : 16'd0) +
                           ((input_row > last_row || (input_row == last_row && input_col > 16'd1)) ? 16'd2 : 16'd0);
  wire [15:0] right_count = 16'd2 * (input_row >= 16'd1 ? input_row - 16'd1 : 16'd0);

  assign push_east = east_count[2:0];
  assign push_west = west_count[2:0];
  assign pop_left  = left_count[2:0];
  assign pop_right = right_count[2:0];

endmodule

// Ports name miter nets: gold__ or gate__, then the flat path with __ for dots
module {name} (
{ports}
);

  wire released   = miter__reset_released;
  wire held       = !released && miter__reset_core_after != 6'd0;
  wire running    = gold__u_pass_sequencer__running;
  wire active     = running && !gold__u_pass_sequencer__pass_start;
  wire core_reset = gold__core_rst;

  wire  [9:0] col_last         = gold__u_pass_sequencer__col_last;
  wire  [9:0] col_next_to_last = gold__u_pass_sequencer__col_next_to_last;
  wire [11:0] row_last         = gold__u_pass_sequencer__row_last;

  function legal(input [181:0] words);
    legal = words[41:32] >= 10'd48 && words[41:32] <= 10'd960 &&
            words[53:42] != 12'd0;
  endfunction

  // ------------------------------------------------------------
  // Reset counters of the miter
  // ------------------------------------------------------------

  always @* begin
    `BASE_RULE (miter__reset_core_after == 6'd0 || (miter__reset_core_seen && miter__reset_hclk_seen));
    `BASE_RULE (miter__reset_hclk_after == 5'd0 || miter__reset_core_after != 6'd0);
    `BASE_RULE (miter__reset_core_final == 2'd0 || miter__reset_hclk_after >= 5'd4);
  end

  // ------------------------------------------------------------
  // Held in reset
  // ------------------------------------------------------------

  // Core domain once it has ticked in reset
  always @* if (held) begin
    `BASE_RULE (!running && !gold__u_pass_sequencer__pass_start && !gold__u_pass_sequencer__frame_busy);
    `BASE_RULE (!gold__u_pass_sequencer__exchange_error);
    `BASE_RULE (!gold__u_config_crossing__frame_core && !gold__u_config_crossing__frame_start_core);
    `BASE_RULE (!gold__u_config_crossing__taken_core && !gold__u_config_crossing__draining);
    `BASE_RULE (!gold__u_config_crossing__done_core);
    `BASE_RULE (!gold__u_config_crossing__exchange_pending && !gold__u_config_crossing__exchange_core);
  end

  // HCLK domain once it has ticked in reset
  always @* if (!released && miter__reset_hclk_seen) begin
    `BASE_RULE (gold__u_config_crossing__owned_state == 2'd0 && !gold__u_config_crossing__request_hclk);
    `BASE_RULE (!gold__u_register_file__exchange_error);
  end

  // Synchronizers once the other domain is in reset
  always @* if (!released && miter__reset_hclk_after != 5'd0)
    `BASE_RULE (!gold__u_config_crossing__u_sync_exchange__first_stage);
  always @* if (!released && miter__reset_hclk_after >= 5'd2)
    `BASE_RULE (!gold__u_config_crossing__u_sync_exchange__second_stage);
  always @* if (!released && miter__reset_core_final != 2'd0)
    `BASE_RULE (!gold__u_config_crossing__u_sync_request__first_stage);
  always @* if (!released && miter__reset_core_final >= 2'd2)
    `BASE_RULE (!gold__u_config_crossing__u_sync_request__second_stage);

  // ------------------------------------------------------------
  // Start handshake and geometry
  // ------------------------------------------------------------

  // Every core register clears on a core_clk tick in reset. The terms
  // under core_reset below are wider than that needs. With test_mode low,
  // core_rst falls only after such a tick.
  always @* if (released) begin
    `BASE_RULE (gold__u_config_crossing__owned_state != 2'd3);
    `BASE_RULE (!gold__u_config_crossing__request_hclk || gold__u_config_crossing__owned_state == 2'd1);
    `BASE_RULE (legal(gold__u_config_crossing__holding) ||
            (gold__u_config_crossing__owned_state == 2'd0 && !gold__u_config_crossing__request_hclk &&
             !gold__u_config_crossing__u_sync_request__first_stage &&
             !gold__u_config_crossing__u_sync_request__second_stage));
    `BASE_RULE (!gold__u_config_crossing__frame_start_core ||
            (legal(gold__u_config_crossing__config_core) && !running &&
             !gold__u_config_crossing__done_core && !gold__u_config_crossing__draining &&
             (core_reset || (gold__u_config_crossing__taken_core && gold__u_config_crossing__frame_core))));
    `BASE_RULE (!running || (!gold__u_config_crossing__draining && !gold__u_config_crossing__done_core &&
                         (core_reset || gold__u_config_crossing__frame_core)));
    `BASE_RULE (!gold__u_config_crossing__draining || (!gold__u_config_crossing__done_core &&
                                                   (core_reset || gold__u_config_crossing__frame_core)));
    `BASE_RULE (!gold__u_config_crossing__done_core || gold__u_config_crossing__frame_core);
    `BASE_RULE (gold__u_pass_sequencer__frame_busy == running);
    `BASE_RULE (!gold__u_pass_sequencer__pass_start || running);
    `BASE_RULE (!running || (col_next_to_last == col_last - 10'd1 && col_last >= 10'd47 &&
                         col_last <= 10'd959 && row_last <= 12'd4094));
  end

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  wire [11:0] push_east;
  wire [11:0] push_west;
  wire [11:0] pop_left;
  wire [11:0] pop_right;

`ifndef WITHOUT_LANES
{lanes}
`endif

  // ------------------------------------------------------------
  // Exchange FIFOs
  // ------------------------------------------------------------

`ifndef WITHOUT_FIFOS
{fifos}
`endif

  // ------------------------------------------------------------
  // No exchange error reaches STATUS
  // ------------------------------------------------------------

`ifndef WITHOUT_STATUS
  always @* if (released) begin
    assert (!gold__u_pass_sequencer__exchange_error);
    assert (!gold__u_config_crossing__exchange_pending && !gold__u_config_crossing__exchange_core);
    assert (!gold__u_config_crossing__u_sync_exchange__first_stage);
    assert (!gold__u_config_crossing__u_sync_exchange__second_stage);
    assert (!gold__u_register_file__exchange_error);
  end

  always @* assert (gate__u_register_file__exchange_error == gold__u_register_file__exchange_error);
{extra}`endif

endmodule
"""

if __name__ == "__main__":
    main()

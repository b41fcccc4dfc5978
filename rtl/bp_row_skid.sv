module bp_row_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic        row_valid,
  output logic        row_ready,
  input  logic [63:0] row_data,
  input  logic        row_last,
  output logic        row_wait,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        last_held
);

  localparam int DEPTH = 4;

  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;
  logic        ready_seen;
  logic        push;
  logic        pop;
  logic [2:0]  count;
  logic [3:0]  claimed;
  logic        room;
  logic [2:0]  lasts;

  // pin registers, nothing in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid <= row_valid;
      ready_seen <= row_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= row_data;
    in_last <= row_last;
  end

  assign push = in_valid && ready_seen;
  assign row_wait = in_valid && !ready_seen;
  assign pop = out_valid && out_ready;

  bp_engine_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data ({in_last, in_data}),
    .pop       (pop),
    .valid     (out_valid),
    .head      ({out_last, out_data}),
    .count     (count)
  );

  // entries plus the beat in the pin register plus the beat the source may send now
  assign claimed = {1'b0, count} + {3'b000, push} + {3'b000, row_ready} - {3'b000, pop};
  assign room = claimed < 4'(DEPTH);

  // the pin reset clears row_ready at its first edge, since the pin registers are held in reset from then on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= enable && room && pin_rst_n;
    end
  end

  // last beats of views taken at the pins and not yet passed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lasts <= '0;
    end else begin
      lasts <= lasts + {2'b00, push && in_last} - {2'b00, pop && out_last};
    end
  end

  assign last_held = (push && in_last) || lasts != '0;

endmodule

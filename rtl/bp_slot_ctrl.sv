module bp_slot_ctrl
  import bp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             publish,
  output logic [SLOTS-1:0] slot_busy,
  output logic [3:0]       views_waiting,
  output logic [3:0]       view_valid,
  input  logic [3:0]       view_fetched
);

  logic [2:0]             publish_slot;
  logic [3:0]             fetched;
  logic [3:0][2:0]        fetch_slot;
  logic [4*SLOTS-1:0]     pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_slot <= '0;
      fetched <= '0;
      fetch_slot <= '0;
      pending <= '0;
      view_valid <= '0;
    end else begin
      fetched <= view_fetched;
      view_valid <= {4{publish}};
      if (publish) begin
        publish_slot <= publish_slot + 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (fetched[p]) begin
          fetch_slot[p] <= fetch_slot[p] + 1'b1;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < 4; p++) begin
          if (publish && publish_slot == 3'(s)) begin
            pending[4*s + p] <= 1'b1;
          end else if (fetched[p] && fetch_slot[p] == 3'(s)) begin
            pending[4*s + p] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_busy
    assign slot_busy[s] = |pending[4*s +: 4];
  end

  for (genvar p = 0; p < 4; p++) begin : g_waiting
    logic [SLOTS-1:0] held;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign held[s] = pending[4*s + p];
    end

    assign views_waiting[p] = |held;
  end

  // checks start after four cycles of reset, since a random start leaves every register unknown
  logic [2:0] check_reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      check_reset_cycles <= '0;
    end else if (check_reset_cycles != 3'd4) begin
      check_reset_cycles <= check_reset_cycles + 3'd1;
    end
    if (check_reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (publish) begin
        assert (pending[4*publish_slot +: 4] == '0)
          else $error("bp_slot_ctrl: slot %0d published twice", publish_slot);
      end
      for (int p = 0; p < 4; p++) begin
        if (fetched[p]) begin
          assert (pending[4*fetch_slot[p] + p])
            else $error("bp_slot_ctrl: partition %0d fetched slot %0d that it does not hold", p, fetch_slot[p]);
        end
      end
    end
  end

endmodule

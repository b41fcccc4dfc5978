module bp_row_writer
  import bp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic             in_last,

  input  logic [SLOTS-1:0] slot_busy,
  output logic             publish,
  output logic             view_held,

  output logic [3:0]       bank_write,
  output logic [8:0]       bank_addr,
  output logic [31:0]      bank_din,

  output logic             discarded,
  input  logic             discard_clear,
  output logic             discard
);

  localparam logic [6:0] DRAIN_LAST_BEAT = 7'd5;
  localparam logic [6:0] VIEW_LAST_BEAT = 7'(VIEW_BEATS - 1);

  logic        dropping;
  logic        second_word;
  logic [6:0]  beat;
  logic [2:0]  row;
  logic [3:0]  row_beat;
  logic        drain_only;
  logic [2:0]  slot;
  logic        accept_pending;
  logic        take;
  logic        length_ok;
  logic        accept;
  logic        reject;
  logic [3:0]  write_mask;
  logic        half;
  logic [4:0]  word;
  logic        data_clk;
  logic        high_clk;
  logic [31:0] word_high;
  logic        clear_seen;
  logic [1:0]  discarded_history;
  logic        clear_start;

  // a view waits at its first beat until its slot is free
  assign in_ready = !second_word && (dropping || beat != '0 || !slot_busy[slot]);
  assign take = in_valid && in_ready;

  assign length_ok = drain_only ? beat == DRAIN_LAST_BEAT : beat == VIEW_LAST_BEAT;
  assign accept = take && in_last && !dropping && length_ok;
  assign reject = take && in_last && !dropping && !length_ok;

  // bank and word of the beat
  always_comb begin
    write_mask = 4'b0000;
    half = 1'b0;
    word = 5'(HEADER_WORD);
    if (!dropping) begin
      if (beat < 7'd2) begin
        write_mask = 4'b1111;
        word = 5'(HEADER_WORD) + {3'b000, beat[0], 1'b0};
      end else if (beat < 7'd6) begin
        write_mask = 4'b0001 << (beat[1:0] - 2'd2);
        word = 5'(HEADER_WORD + 4);
      end else if (beat <= VIEW_LAST_BEAT) begin
        write_mask = 4'b0001 << row[1:0];
        half = row[2];
        word = {row_beat, 1'b0};
      end
    end
  end

  // view state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      second_word <= 1'b0;
      beat <= '0;
      row <= '0;
      row_beat <= '0;
      drain_only <= 1'b0;
      slot <= '0;
      accept_pending <= 1'b0;
      publish <= 1'b0;
      bank_write <= 4'b0000;
    end else begin
      second_word <= take;
      accept_pending <= accept;
      publish <= accept_pending;
      if (take) begin
        bank_write <= write_mask;
      end else if (!second_word) begin
        bank_write <= 4'b0000;
      end
      if (take && beat == '0) begin
        drain_only <= in_data[32];
      end
      if (take && in_last) begin
        dropping <= 1'b0;
        beat <= '0;
        row <= '0;
        row_beat <= '0;
      end else if (take) begin
        if (beat != '1) begin
          beat <= beat + 1'b1;
        end
        if (beat > 7'd5) begin
          if (row_beat == 4'(ROW_BEATS - 1)) begin
            row_beat <= '0;
            row <= row + 1'b1;
          end else begin
            row_beat <= row_beat + 1'b1;
          end
        end
      end
      if (accept) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // an accepted view on its way to the slot controller
  assign view_held = accept_pending || publish;

  // write data, both words of a beat through one address and data register
  bp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take || second_word),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  bp_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gclk      (high_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take) begin
      bank_addr <= {slot, half, word};
      bank_din <= in_data[31:0];
    end else begin
      bank_addr[0] <= 1'b1;
      bank_din <= word_high;
    end
  end

  always_ff @(posedge high_clk) begin
    word_high <= in_data[63:32];
  end

  // discard status
  // the clear acts once, and a discard in the axi cycle of the clear or in the
  // clock cycle after it keeps the bit set
  assign clear_start = discard_clear && !clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      discarded <= 1'b0;
      discarded_history <= 2'b00;
    end else begin
      clear_seen <= discard_clear;
      discarded <= reject;
      discarded_history <= {discarded_history[0], discarded};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else begin
      discard <= discarded || (discard && !(clear_start && discarded_history == 2'b00));
    end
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
    if (rst_n && checks_armed && take && beat == '0 && !dropping) begin
      assert (!slot_busy[slot])
        else $error("bp_row_writer: slot %0d written while busy", slot);
    end
  end

endmodule

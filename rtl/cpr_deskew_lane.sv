// One lane of the deskew. Words accepted on the equalizer link are registered and written into a 128-entry
// register file used as a FIFO, once the lane's discard count has dropped its leading words. The read side
// belongs to the core: each advance reads the head word, and the register file's output holds it until the
// next advance, when the partition registers it.
module cpr_deskew_lane
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // settings
  input  logic                  enable,
  input  logic [6:0]            discard,

  // equalizer link
  input  logic                  link_valid,
  input  logic [WORD_WIDTH-1:0] link_data,
  output logic                  link_ready,

  // advances
  input  logic                  adv_local,
  output logic                  has_three,

  // head word to the partition
  output logic                  word_valid,
  output logic [WORD_WIDTH-1:0] word_data
);

  logic                  ready_q;
  logic                  input_valid;
  logic [WORD_WIDTH-1:0] input_data;
  logic [7:0]            occupancy;
  logic [6:0]            discard_count;
  logic                  write_word;
  logic [6:0]            write_pointer;
  logic [6:0]            read_pointer;
  logic [7:0]            count;
  logic                  read_clk;

  // link register
  assign link_ready = ready_q & enable & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= link_valid & link_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= link_data;
  end

  // Ready falls at 125 words, counting the one in the link register, because one more word can still
  // arrive while the ready flop shows 1.
  assign occupancy = count + 8'(input_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= occupancy <= 8'd124;
    end
  end

  // discard count
  always_ff @(posedge clk) begin
    if (!enable) begin
      discard_count <= discard;
    end else if (input_valid && discard_count != '0) begin
      discard_count <= discard_count - 7'd1;
    end
  end

  assign write_word = enable & input_valid & (discard_count == '0);

  // Clearing ENABLE empties the lane. The write pointer follows the read pointer, which still moves for up
  // to two advances already in flight, and ENABLE stays 0 for at least two cycles because CTRL writes are
  // two cycles apart, so the pointers have met by the time it returns.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= '0;
    end else if (!enable) begin
      count <= '0;
      write_pointer <= read_pointer + 7'(adv_local);
    end else begin
      count <= count + 8'(write_word) - 8'(adv_local);
      if (write_word) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  assign has_three = count >= 8'd3;

  // read side, clocked on advances
  cpr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (adv_local | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= '0;
      word_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 7'd1;
      word_valid <= 1'b1;
    end
  end

  // A lane holds at least 3 words when an advance is requested, so a read never meets the write of its
  // own address.
  cpr_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (adv_local),
    .read_address  (read_pointer),
    .read_data     (word_data),
    .write_enable  (write_word),
    .write_address (write_pointer),
    .write_data    (input_data)
  );

endmodule

// Configuration link and register file. The word at the head of the input buffer is read as a header unless a
// packet is in progress: writes and read requests with this block's ID are claimed, reserved packets with it are
// consumed, and every other packet passes to cfg_out unchanged. A read request is answered by a reply packet in
// the same output stream, and the input stays closed until the reply's last word has left.
module cpr_config
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // configuration link
  input  logic [3:0]            cfg_id,
  input  logic                  cfg_in_valid,
  input  logic [31:0]           cfg_in_data,
  output logic                  cfg_in_ready,
  output logic                  cfg_out_valid,
  output logic [31:0]           cfg_out_data,
  input  logic                  cfg_out_ready,

  // advance numbering
  input  logic                  adv_local,
  input  logic                  restart_local,

  // state shown in the read-only registers
  input  logic                  restart_pending,
  input  logic                  estimate_live,
  input  logic [2:0]            active_window,
  input  logic [7:0]            active_slicer,
  input  logic [7:0]            active_step,
  input  logic [GAIN_WIDTH-1:0] gain,

  // settings
  output logic                  enable,
  output logic                  restart_write,
  output logic [2:0]            window_code,
  output logic [7:0]            slicer_level,
  output logic [7:0]            gain_step,
  output logic [3:0][6:0]       discard
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_WINDOW      = 8'h01;
  localparam logic [7:0] ADDR_SLICER      = 8'h02;
  localparam logic [7:0] ADDR_GAIN_STEP   = 8'h03;
  localparam logic [7:0] ADDR_DISCARD0    = 8'h04;
  localparam logic [7:0] ADDR_DISCARD1    = 8'h05;
  localparam logic [7:0] ADDR_DISCARD2    = 8'h06;
  localparam logic [7:0] ADDR_DISCARD3    = 8'h07;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_ACTIVE      = 8'h09;
  localparam logic [7:0] ADDR_GAIN        = 8'h0A;
  localparam logic [7:0] ADDR_ADV_COUNT   = 8'h0B;
  localparam logic [7:0] ADDR_RESTART_ADV = 8'h0C;
  localparam logic [7:0] ADDR_WIDTH       = 8'h0D;

  localparam logic [1:0] TYPE_WRITE    = 2'd0;
  localparam logic [1:0] TYPE_READ     = 2'd1;
  localparam logic [1:0] TYPE_REPLY    = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    WRITE,
    READ,
    FORWARD,
    DROP
  } parse_state_t;

  parse_state_t state;
  logic [7:0]   remaining;
  logic [7:0]   address;
  logic         reply_busy;

  logic         input_ready;
  logic         head_valid;
  logic         head_match;
  logic [31:0]  head_data;
  logic         pop;

  logic         output_ready;
  logic         push;
  logic         push_last;
  logic [31:0]  push_word;
  logic         out_valid;
  logic         out_last;

  logic [1:0]   header_type;
  logic [7:0]   header_count;
  logic [7:0]   header_address;
  logic         claim_write;
  logic         claim_read;
  logic         consume;
  logic         has_words;

  logic         write_strobe;
  logic [31:0]  read_value;
  logic [31:0]  adv_count;
  logic [31:0]  adv_number;
  logic [31:0]  restart_adv;

  // input buffer
  assign cfg_in_ready = input_ready & ~reply_busy & ~reset;

  // The ID is compared as a word enters, so the strap reaches no deeper than the buffer.
  cpr_skid_buffer #(
    .WIDTH (33)
  ) u_input (
    .clk        (clk),
    .reset      (reset),
    .up_valid   (cfg_in_valid & cfg_in_ready),
    .up_ready   (input_ready),
    .up_data    ({cfg_in_data[31:28] == cfg_id, cfg_in_data}),
    .down_valid (head_valid),
    .down_ready (pop),
    .down_data  ({head_match, head_data})
  );

  // header decode
  assign header_type = head_data[27:26];
  assign header_count = head_data[23:16];
  assign header_address = head_data[7:0];
  assign claim_write = head_match & (header_type == TYPE_WRITE);
  assign claim_read = head_match & (header_type == TYPE_READ);
  assign consume = head_match & (header_type == TYPE_RESERVED);
  assign has_words = header_count != 8'd0;

  // word handling
  always_comb begin
    pop = 1'b0;
    push = 1'b0;
    case (state)
      HEADER: begin
        if (claim_write || consume) begin
          pop = head_valid;
        end else if (claim_read) begin
          // A second read request waits until the reply before it has left, so the input stays closed for
          // the whole of each reply.
          pop = head_valid & output_ready & ~reply_busy;
          push = pop;
        end else begin
          pop = head_valid & output_ready;
          push = pop;
        end
      end
      FORWARD: begin
        pop = head_valid & output_ready;
        push = pop;
      end
      READ: begin
        push = output_ready;
      end
      default: begin
        // WRITE and DROP
        pop = head_valid;
      end
    endcase
  end

  always_comb begin
    push_word = head_data;
    push_last = 1'b0;
    if (state == READ) begin
      push_word = read_value;
      push_last = remaining == 8'd1;
    end else if (state == HEADER && claim_read) begin
      push_word = {head_data[31:28], TYPE_REPLY, 2'b00, header_count, 8'h00, header_address};
      push_last = ~has_words;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
    end else if (state == HEADER) begin
      if (pop && has_words) begin
        if (claim_write) begin
          state <= WRITE;
        end else if (claim_read) begin
          state <= READ;
        end else if (consume) begin
          state <= DROP;
        end else if (header_type != TYPE_READ) begin
          state <= FORWARD;
        end
      end
    end else if ((pop || push) && remaining == 8'd1) begin
      state <= HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      remaining <= header_count;
      address <= header_address;
    end else if (pop || push) begin
      remaining <= remaining - 8'd1;
      address <= address + 8'd1;
    end
  end

  // A reply closes the input from its request until its last word has been taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_busy <= 1'b0;
    end else if (state == HEADER && claim_read && pop) begin
      reply_busy <= 1'b1;
    end else if (cfg_out_valid && cfg_out_ready && out_last) begin
      reply_busy <= 1'b0;
    end
  end

  // output buffer
  cpr_skid_buffer #(
    .WIDTH (33)
  ) u_output (
    .clk        (clk),
    .reset      (reset),
    .up_valid   (push),
    .up_ready   (output_ready),
    .up_data    ({push_last, push_word}),
    .down_valid (out_valid),
    .down_ready (cfg_out_ready),
    .down_data  ({out_last, cfg_out_data})
  );

  assign cfg_out_valid = out_valid & ~reset;

  // register writes
  assign write_strobe = (state == WRITE) & head_valid;
  assign restart_write = write_strobe & (address == ADDR_CTRL) & head_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      window_code <= 3'd3;
      slicer_level <= 8'd64;
      gain_step <= 8'd4;
      discard <= '0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CTRL: begin
          enable <= head_data[0];
        end
        ADDR_WINDOW: begin
          window_code <= head_data[2:0];
        end
        ADDR_SLICER: begin
          slicer_level <= head_data[7:0];
        end
        ADDR_GAIN_STEP: begin
          gain_step <= head_data[7:0];
        end
        ADDR_DISCARD0: begin
          discard[0] <= head_data[6:0];
        end
        ADDR_DISCARD1: begin
          discard[1] <= head_data[6:0];
        end
        ADDR_DISCARD2: begin
          discard[2] <= head_data[6:0];
        end
        ADDR_DISCARD3: begin
          discard[3] <= head_data[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // advance numbers
  assign adv_number = adv_count + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      adv_count <= '0;
      restart_adv <= '0;
    end else begin
      if (adv_local) begin
        adv_count <= adv_number;
      end
      if (restart_local) begin
        restart_adv <= adv_number;
      end
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_CTRL: begin
        read_value[0] = enable;
      end
      ADDR_WINDOW: begin
        read_value[2:0] = window_code;
      end
      ADDR_SLICER: begin
        read_value[7:0] = slicer_level;
      end
      ADDR_GAIN_STEP: begin
        read_value[7:0] = gain_step;
      end
      ADDR_DISCARD0: begin
        read_value[6:0] = discard[0];
      end
      ADDR_DISCARD1: begin
        read_value[6:0] = discard[1];
      end
      ADDR_DISCARD2: begin
        read_value[6:0] = discard[2];
      end
      ADDR_DISCARD3: begin
        read_value[6:0] = discard[3];
      end
      ADDR_STATUS: begin
        read_value[2:0] = {estimate_live, restart_pending, enable};
      end
      ADDR_ACTIVE: begin
        read_value[23:16] = active_step;
        read_value[15:8] = active_slicer;
        read_value[2:0] = active_window;
      end
      ADDR_GAIN: begin
        read_value[GAIN_WIDTH-1:0] = gain;
      end
      ADDR_ADV_COUNT: begin
        read_value = adv_count;
      end
      ADDR_RESTART_ADV: begin
        read_value = restart_adv;
      end
      ADDR_WIDTH: begin
        read_value[3:0] = 4'(JONES_WIDTH);
      end
      default: begin
      end
    endcase
  end

endmodule

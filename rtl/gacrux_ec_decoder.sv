// Configuration packet decoder

module gacrux_ec_decoder #(
  parameter int BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pairs_released,

  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  input  logic [7:0]  policy_enable,

  output logic [7:0]  pair_req,
  output logic        pair_we,
  output logic [9:0]  pair_addr,
  output logic [31:0] pair_wdata,
  input  logic [7:0]  pair_grant,
  input  logic        pair_ack,
  input  logic        pair_err,
  input  logic [31:0] pair_rdata,

  output logic        top_req,
  output logic        top_we,
  output logic [9:0]  top_addr,
  output logic [23:0] top_wdata,
  input  logic        top_ack,
  input  logic        top_err,
  input  logic [31:0] top_rdata
);

  localparam int SEGMENTS = 5 * BANKS;
  localparam logic [9:0] SEG_MODE_FIRST = 10'h020;
  localparam logic [9:0] SEG_MODE_LAST = SEG_MODE_FIRST + 10'(SEGMENTS - 1);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] TARGET_ALL = 4'h8;
  localparam logic [3:0] TARGET_TOP = 4'h9;
  localparam logic [3:0] STATUS_DONE = 4'h0;
  localparam logic [3:0] STATUS_ERROR = 4'h1;

  typedef enum logic [3:0] {
    HEADER,
    DROP,
    WRITE_DATA,
    WRITE_ISSUE,
    WRITE_WAIT,
    WRITE_NEXT,
    READ_ISSUE,
    READ_WAIT,
    READ_STATUS,
    READ_DATA,
    REPLY
  } state_t;

  state_t      state;
  logic        in_full;
  logic [31:0] in_data;
  logic        in_last;
  logic        accept;
  logic        take;

  logic        first_packet;
  logic [27:0] header;
  logic        is_write;
  logic        is_top;
  logic        is_all;
  logic [2:0]  pair;
  logic [9:0]  addr;
  logic [7:0]  left;
  logic [31:0] data;
  logic        word_last;
  logic        error;
  logic        status_sent;

  logic [3:0]  in_op;
  logic [3:0]  in_target;
  logic [7:0]  in_count;
  logic [10:0] in_end;
  logic        in_bad;
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_data;
  logic        refused;
  logic        out_free;

  // Stage the input word
  // Ready is high for one cycle at a time and never depends on cfg_in_valid, so the pins see only a register.
  assign accept = cfg_in_valid && cfg_in_ready;
  assign take = in_full && (state == HEADER || state == DROP || state == WRITE_DATA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      in_full <= accept || (in_full && !take);
      cfg_in_ready <= pairs_released && !cfg_in_ready && (!in_full || take);
    end
  end

  // Follow the pins while empty
  // Ready is high only with the stage empty, so this loads the word that is taken.
  always_ff @(posedge clk) begin
    if (!in_full) begin
      in_data <= cfg_in_data;
      in_last <= cfg_in_last;
    end
  end

  // Check the header
  assign in_op = in_data[31:28];
  assign in_target = in_data[27:24];
  assign in_count = in_data[23:16];
  assign in_end = {1'b0, in_data[9:0]} + {3'b000, in_count};

  assign in_bad = first_packet
               || (in_op != OP_READ && in_op != OP_WRITE)
               || in_target > TARGET_TOP
               || in_count == 8'd0
               || (in_op == OP_READ && in_target == TARGET_ALL)
               || in_data[15:10] != 6'd0
               || in_end > 11'd1024;

  // Merge the answers of the pairs and the top
  assign answer = pair_ack || top_ack;
  assign answer_err = (pair_ack && pair_err) || (top_ack && top_err);
  assign answer_data = (pair_ack ? pair_rdata : 32'd0) | (top_ack ? top_rdata : 32'd0);

  // Refuse mode writes to a pair that the policy owns
  assign refused = !is_top
                && policy_enable[pair]
                && addr >= SEG_MODE_FIRST
                && addr <= SEG_MODE_LAST;

  assign out_free = !cfg_out_valid;

  // Step through the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      first_packet <= 1'b1;
      error <= 1'b0;
      pair_req <= '0;
      top_req <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      top_req <= 1'b0;

      if (cfg_out_valid && cfg_out_ready) begin
        cfg_out_valid <= 1'b0;
      end

      if (|(pair_req & pair_grant)) begin
        pair_req <= '0;
      end

      case (state)
        HEADER: begin
          if (in_full) begin
            first_packet <= 1'b0;
            if (in_bad) begin
              error <= 1'b1;
              state <= in_last ? REPLY : DROP;
            end else if (in_op == OP_READ) begin
              error <= !in_last;
              state <= in_last ? READ_ISSUE : DROP;
            end else begin
              error <= in_last;
              state <= in_last ? REPLY : WRITE_DATA;
            end
          end
        end

        DROP: begin
          if (in_full && in_last) begin
            state <= REPLY;
          end
        end

        WRITE_DATA: begin
          if (in_full) begin
            state <= WRITE_ISSUE;
          end
        end

        WRITE_ISSUE: begin
          if (is_top) begin
            top_req <= 1'b1;
            state <= WRITE_WAIT;
          end else if (refused) begin
            error <= 1'b1;
            state <= WRITE_NEXT;
          end else begin
            pair_req <= 8'd1 << pair;
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (answer) begin
            error <= error || answer_err;
            state <= WRITE_NEXT;
          end
        end

        WRITE_NEXT: begin
          if (is_all && pair != 3'd7) begin
            state <= WRITE_ISSUE;
          end else if (word_last) begin
            error <= error || left != 8'd1;
            state <= REPLY;
          end else if (left == 8'd1) begin
            error <= 1'b1;
            state <= DROP;
          end else begin
            state <= WRITE_DATA;
          end
        end

        READ_ISSUE: begin
          if (is_top) begin
            top_req <= 1'b1;
          end else begin
            pair_req <= 8'd1 << pair;
          end
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          if (answer) begin
            if (answer_err) begin
              error <= 1'b1;
              state <= REPLY;
            end else begin
              state <= status_sent ? READ_DATA : READ_STATUS;
            end
          end
        end

        READ_STATUS: begin
          if (out_free) begin
            cfg_out_valid <= 1'b1;
            state <= READ_DATA;
          end
        end

        READ_DATA: begin
          if (out_free) begin
            cfg_out_valid <= 1'b1;
            state <= left == 8'd1 ? HEADER : READ_ISSUE;
          end
        end

        REPLY: begin
          if (out_free) begin
            cfg_out_valid <= 1'b1;
            error <= 1'b0;
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Keep the packet fields
  always_ff @(posedge clk) begin
    case (state)
      HEADER: begin
        header <= in_data[27:0];
        is_write <= in_op == OP_WRITE;
        is_top <= in_target == TARGET_TOP;
        is_all <= in_target == TARGET_ALL;
        pair <= in_target[2:0] & {3{in_target != TARGET_ALL}};
        addr <= in_data[9:0];
        left <= in_count;
        status_sent <= 1'b0;
      end

      WRITE_DATA: begin
        data <= in_data;
        word_last <= in_last;
      end

      WRITE_NEXT: begin
        if (is_all && pair != 3'd7) begin
          pair <= pair + 3'd1;
        end else begin
          pair <= is_all ? 3'd0 : pair;
          addr <= addr + 10'd1;
          left <= left - 8'd1;
        end
      end

      READ_WAIT: begin
        data <= answer_data;
      end

      READ_STATUS: begin
        if (out_free) begin
          status_sent <= 1'b1;
        end
      end

      READ_DATA: begin
        if (out_free) begin
          addr <= addr + 10'd1;
          left <= left - 8'd1;
        end
      end

      default: begin
      end
    endcase
  end

  // Load the reply word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_data <= '0;
      cfg_out_last <= 1'b0;
    end else if (out_free) begin
      case (state)
        READ_STATUS: begin
          cfg_out_data <= {STATUS_DONE, header};
          cfg_out_last <= 1'b0;
        end

        READ_DATA: begin
          cfg_out_data <= data;
          cfg_out_last <= left == 8'd1;
        end

        REPLY: begin
          cfg_out_data <= {error ? STATUS_ERROR : STATUS_DONE, header};
          cfg_out_last <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // Drive the request fields
  assign pair_we = is_write;
  assign pair_addr = addr;
  assign pair_wdata = data;
  assign top_we = is_write;
  assign top_addr = addr;
  assign top_wdata = data[23:0];

endmodule

// ============================================================================
// qrr_parser.sv : link stream parser, packet decode and run control
// ============================================================================

module qrr_parser
  import qrr_pkg::*;
  import qrr_chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [3:0]  word_opcode,
  input  logic [21:0] word_fields,
  input  logic [1:0]  word_code,
  input  logic        word_loss,
  output logic        word_take,
  input  logic        overflow,

  output logic        map_read,
  output logic [12:0] map_read_pixel,
  output logic        map_load,
  output logic [1:0]  map_load_part,
  output logic [8:0]  map_load_row,
  input  logic [5:0]  map_ring,

  output logic        op_valid,
  output logic        op_set,
  output logic [5:0]  op_lag,
  output logic        op_first,

  output logic        close_valid,
  output logic [1:0]  close_kind,
  output logic        close_set,
  output logic [4:0]  close_ring,
  output logic [13:0] close_count,
  output logic [3:0]  close_marker,
  output logic [7:0]  close_operation,
  input  logic        drain_busy,

  output logic        status_seq_error,
  output logic        status_overflow
);

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_BATCH   = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  localparam logic [1:0] PACKET_NONE = 2'd0;
  localparam logic [1:0] PACKET_MAP  = 2'd1;
  localparam logic [1:0] PACKET_LAGS = 2'd2;

  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [1:0]  packet;
  logic [1:0]  packet_next;
  logic        in_pixel;
  logic        in_pixel_next;
  logic        pixel_masked;
  logic        pixel_masked_next;
  logic        pixel_first;
  logic        pixel_first_next;
  logic [5:0]  lag;
  logic [5:0]  lag_next;
  logic [12:0] pixel_index;
  logic [12:0] pixel_index_next;
  logic [12:0] pixel_last;
  logic [12:0] pixel_last_next;
  logic [8:0]  map_row;
  logic [8:0]  map_row_next;
  logic [8:0]  map_rows_left;
  logic [8:0]  map_rows_left_next;
  logic [1:0]  map_part;
  logic [1:0]  map_part_next;
  logic [7:0]  operation;
  logic [7:0]  operation_next;
  logic        run_open;
  logic        run_open_next;
  logic [4:0]  run_ring;
  logic [4:0]  run_ring_next;
  logic [13:0] run_count;
  logic [13:0] run_count_next;
  logic        active;
  logic        active_next;
  logic        seq_error_set;

  // ---------------------------------------------------------------------------
  // word decode
  // ---------------------------------------------------------------------------

  logic        is_data;
  logic        pixel_start;
  logic        last_lag;
  logic        last_pixel;
  logic        ring_masked;
  logic        ring_change;
  logic [3:0]  opcode;
  logic        map_past_end;
  logic [13:0] header_pixels;
  logic        pixels_bad;
  logic        header_bad;

  assign is_data     = word_code[1];
  assign pixel_start = word_code[0];
  assign last_lag    = lag == 6'd63;
  assign last_pixel  = pixel_index == pixel_last;
  assign ring_masked = map_ring[5];
  assign ring_change = map_ring[4:0] != run_ring;

  assign opcode        = word_opcode;
  assign map_past_end  = ({1'b0, word_fields[8:0]} + {1'b0, word_fields[17:9]}) > 10'd511;
  assign header_pixels = word_fields[21:8];
  assign pixels_bad    = header_pixels == 14'd0 || header_pixels > 14'd8192;

  always_comb begin
    case (opcode)
      OP_MAP_LOAD:    header_bad = map_past_end;
      OP_BATCH_START: header_bad = pixels_bad;
      OP_BIN_CLEAR:   header_bad = 1'b0;
      OP_READOUT:     header_bad = 1'b0;
      default:        header_bad = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // next state
  // ---------------------------------------------------------------------------

  // A word that waits (word_take low) may still commit a discard or a run
  // close. Both leave the state from which the same word is taken later.
  always_comb begin
    mode_next          = mode;
    packet_next        = packet;
    in_pixel_next      = in_pixel;
    pixel_masked_next  = pixel_masked;
    pixel_first_next   = pixel_first;
    lag_next           = lag;
    pixel_index_next   = pixel_index;
    pixel_last_next    = pixel_last;
    map_row_next       = map_row;
    map_rows_left_next = map_rows_left;
    map_part_next      = map_part;
    operation_next     = operation;
    run_open_next      = run_open;
    run_ring_next      = run_ring;
    run_count_next     = run_count;
    active_next        = active;

    word_take       = 1'b0;
    seq_error_set   = 1'b0;
    op_valid        = 1'b0;
    op_set          = active;
    op_lag          = lag;
    op_first        = 1'b0;
    close_valid     = 1'b0;
    close_kind      = DRAIN_RUN;
    close_marker    = CTL_COUNT;
    close_operation = operation;
    map_read        = 1'b0;
    map_read_pixel  = pixel_index + 13'd1;
    map_load        = 1'b0;

    // loss, applied ahead of the word that carries the mark
    if (word_valid && word_loss) begin
      run_open_next = 1'b0;
      packet_next   = PACKET_NONE;
      mode_next     = MODE_DISCARD;
      in_pixel_next = 1'b0;
    end

    if (word_valid && is_data) begin

      // data and pixel start words
      if (mode_next == MODE_DISCARD) begin
        word_take = 1'b1;
      end else if (mode_next == MODE_IDLE || (pixel_start == in_pixel_next)) begin
        word_take     = 1'b1;
        seq_error_set = 1'b1;
        run_open_next = 1'b0;
        packet_next   = PACKET_NONE;
        mode_next     = MODE_DISCARD;
        in_pixel_next = 1'b0;
      end else if (pixel_start) begin
        if (!(run_open && !ring_masked && ring_change && drain_busy)) begin
          word_take         = 1'b1;
          in_pixel_next     = 1'b1;
          pixel_masked_next = ring_masked;
          lag_next          = 6'd1;
          map_read          = !last_pixel;
          if (run_open && !ring_masked && ring_change) begin
            close_valid   = 1'b1;
            active_next   = !active;
            run_open_next = 1'b0;
          end
          if (!ring_masked) begin
            pixel_first_next = !run_open_next;
            op_valid         = 1'b1;
            op_set           = active_next;
            op_lag           = 6'd0;
            op_first         = pixel_first_next;
            if (run_open_next) begin
              run_count_next = run_count + 14'd1;
            end else begin
              run_open_next  = 1'b1;
              run_ring_next  = map_ring[4:0];
              run_count_next = 14'd1;
            end
          end
        end
      end else begin
        if (!(last_lag && last_pixel && run_open && drain_busy)) begin
          word_take = 1'b1;
          op_valid  = !pixel_masked;
          op_first  = pixel_first;
          lag_next  = lag + 6'd1;
          if (last_lag) begin
            in_pixel_next    = 1'b0;
            pixel_index_next = pixel_index + 13'd1;
          end
          if (last_lag && last_pixel) begin
            mode_next = MODE_IDLE;
            if (run_open) begin
              close_valid   = 1'b1;
              active_next   = !active;
              run_open_next = 1'b0;
            end
          end
        end
      end

    end else if (word_valid && packet_next == PACKET_MAP) begin

      // map rows, three words each
      word_take = 1'b1;
      map_load  = 1'b1;
      if (map_part == 2'd2) begin
        map_part_next      = 2'd0;
        map_row_next       = map_row + 9'd1;
        map_rows_left_next = map_rows_left - 9'd1;
        if (map_rows_left == 9'd0) begin
          packet_next = PACKET_NONE;
        end
      end else begin
        map_part_next = map_part + 2'd1;
      end

    end else if (word_valid && packet_next == PACKET_LAGS) begin

      // lag table words, collected in the free set
      if (!(last_lag && drain_busy)) begin
        word_take = 1'b1;
        op_valid  = 1'b1;
        op_first  = 1'b1;
        lag_next  = lag + 6'd1;
        if (last_lag) begin
          close_valid      = 1'b1;
          close_kind       = DRAIN_LAGS;
          close_marker     = CTL_BATCH_START;
          active_next      = !active;
          packet_next      = PACKET_NONE;
          mode_next        = MODE_BATCH;
          pixel_index_next = 13'd0;
          in_pixel_next    = 1'b0;
        end
      end

    end else if (word_valid) begin

      // packet header
      if (in_pixel_next || header_bad) begin
        seq_error_set = 1'b1;
        run_open_next = 1'b0;
        mode_next     = MODE_DISCARD;
        in_pixel_next = 1'b0;
      end

      if (header_bad) begin
        word_take = 1'b1;
      end else if (run_open_next) begin
        // The header waits here until its run has been handed to the drain.
        if (!drain_busy) begin
          close_valid   = 1'b1;
          active_next   = !active;
          run_open_next = 1'b0;
        end
      end else begin
        case (opcode)
          OP_MAP_LOAD: begin
            word_take          = 1'b1;
            packet_next        = PACKET_MAP;
            map_row_next       = word_fields[8:0];
            map_rows_left_next = word_fields[17:9];
            map_part_next      = 2'd0;
            if (mode_next == MODE_BATCH) begin
              mode_next = MODE_IDLE;
            end
          end
          OP_BATCH_START: begin
            word_take       = 1'b1;
            packet_next     = PACKET_LAGS;
            mode_next       = MODE_IDLE;
            lag_next        = 6'd0;
            operation_next  = word_fields[7:0];
            // A count of 8,192 has zero low bits and still gives 8,191.
            pixel_last_next = word_fields[20:8] - 13'd1;
            map_read        = 1'b1;
            map_read_pixel  = 13'd0;
          end
          default: begin
            if (!drain_busy) begin
              word_take       = 1'b1;
              close_valid     = 1'b1;
              close_kind      = DRAIN_MARKER;
              close_marker    = (opcode == OP_BIN_CLEAR) ? CTL_BIN_CLEAR : CTL_READOUT;
              close_operation = word_fields[7:0];
              if (mode_next == MODE_BATCH) begin
                mode_next = MODE_IDLE;
              end
            end
          end
        endcase
      end

    end
  end

  assign close_set     = active;
  assign close_ring    = run_ring;
  assign close_count   = run_count;
  assign map_load_part = map_part;
  assign map_load_row  = map_row;

  // ---------------------------------------------------------------------------
  // state registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      packet       <= PACKET_NONE;
      in_pixel     <= 1'b0;
      pixel_masked <= 1'b0;
      pixel_first  <= 1'b0;
      lag          <= 6'd0;
      pixel_index  <= 13'd0;
      map_part     <= 2'd0;
      run_open     <= 1'b0;
      active       <= 1'b0;
    end else begin
      mode         <= mode_next;
      packet       <= packet_next;
      in_pixel     <= in_pixel_next;
      pixel_masked <= pixel_masked_next;
      pixel_first  <= pixel_first_next;
      lag          <= lag_next;
      pixel_index  <= pixel_index_next;
      map_part     <= map_part_next;
      run_open     <= run_open_next;
      active       <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    pixel_last    <= pixel_last_next;
    map_row       <= map_row_next;
    map_rows_left <= map_rows_left_next;
    operation     <= operation_next;
    run_ring      <= run_ring_next;
    run_count     <= run_count_next;
  end

  // status flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_seq_error <= 1'b0;
      status_overflow  <= 1'b0;
    end else begin
      status_seq_error <= status_seq_error || seq_error_set;
      status_overflow  <= status_overflow || overflow;
    end
  end

endmodule

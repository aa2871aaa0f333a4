// Candidate confirmation
module confirm #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic             done,
  output logic [3:0]       reports_sent,

  // The sorter always holds eight entries by the time confirmation starts, so entry_valid is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       entry_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][23:0] entry_metric,
  input  logic [7:0][12:0] entry_position,
  input  logic [7:0][4:0]  entry_code,

  output logic             conf_rd,
  output logic [8:0]       conf_addr,
  input  logic [63:0]      mem_rdata,

  output logic [3:0]             fetch_pass,
  output logic [1:0]             fetch_seg,
  input  logic [3:0]             read_pass,
  input  logic [1:0]             read_seg,
  input  logic [LANES-1:0][15:0] lane_chips,

  input  logic [5:0]       carrier_step,
  input  logic [7:0]       margin,

  output logic             rpt_valid,
  output logic [31:0]      rpt_data,
  input  logic             rpt_ready
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    ENERGY0,
    ENERGY1,
    FREQUENCY_RE,
    FREQUENCY_IM,
    THETA_SEARCH,
    COHERENT_RE,
    COHERENT_IM,
    PHASE_SEARCH,
    COST,
    REPORT
  } state_t;

  state_t              state;
  state_t              next_state;

  logic [2:0]          rank;
  logic                frequency_pass;
  logic                coherent_pass;
  logic                search_pass;
  logic                pass_begin;
  logic                pass_end;

  logic [3:0]          read_word;
  logic [1:0]          read_window;
  logic                read_last;
  logic                first_read;

  logic [4:0]          code;
  logic [3:0]          code_pass_wanted;
  logic [2:0]          code_lane;
  logic [63:0]         code_chips;
  logic [3:0]          code_valid;
  logic                fetch_armed;

  logic                fetch_valid;
  logic [3:0]          fetch_word;
  logic                fetch_last;

  logic [63:0]         word;
  logic [3:0]          chips;
  logic                word_valid;
  logic [3:0]          word_index;
  logic                word_last;
  logic                phase;
  logic signed [6:0]   partial_re;
  logic signed [6:0]   partial_im;

  logic signed [8:0]   segment_re;
  logic signed [8:0]   segment_im;
  logic                segment_done;
  logic [1:0]          segment_index;
  logic                segment_last;

  logic signed [8:0]   hold_re;
  logic signed [8:0]   hold_im;
  logic signed [5:0]   previous_re;
  logic signed [5:0]   previous_im;
  logic                hold_fresh;
  logic [1:0]          hold_index;
  logic                hold_last;

  logic [9:0]          magnitude;
  logic [12:0]         energy_sum;
  logic [12:0]         energy0;
  logic [12:0]         energy1;

  logic                sweep;
  logic [5:0]          angle;
  logic [5:0]          theta;
  logic                pair_start;
  logic                select_active;
  logic [1:0]          select_step;
  logic signed [17:0]  operand_x;
  logic signed [7:0]   operand_y;
  logic [1:0]          angle_offset;
  logic signed [17:0]  operand_x_q;
  logic signed [4:0]   operand_digit_q;
  logic                multiply_valid;
  logic [1:0]          multiply_step;
  logic signed [22:0]  product;
  logic                product_valid;
  logic [1:0]          product_step;
  logic signed [24:0]  addend;
  logic                pair_end;
  logic                product_last;
  logic [5:0]          product_angle;
  logic                product_done;
  logic signed [24:0]  accumulator;
  logic signed [24:0]  accumulator_sum;
  logic signed [24:0]  best_value;
  logic [5:0]          best_angle;
  logic signed [17:0]  vector_re;
  logic signed [17:0]  vector_im;
  logic [3:0][31:0]    coherent;
  logic                coherent_shift;

  logic [5:0]          carrier;
  logic [5:0]          last_phase;
  logic [5:0]          phase_adjusted;
  logic [5:0]          first_new;
  logic [5:0]          second_new;
  logic [2:0][5:0]     first_difference;
  logic [1:0][5:0]     second_difference;

  logic [2:0]          term;
  logic [2:0]          hypothesis;
  logic [5:0]          term_value;
  logic [1:0]          term_position;
  logic [5:0]          expected;
  logic [5:0]          difference;
  logic [5:0]          distance;
  logic [7:0]          cost_sum;
  logic [7:0]          hypothesis_cost;
  logic [7:0]          best_cost;
  logic [7:0]          second_cost;
  logic [2:0]          best_hypothesis;
  logic                decided;

  logic [3:0]          report_word;
  logic                abort_pending;

  // Look up 127 cos(2 pi t / 64) in the quarter wave
  function automatic logic signed [7:0] cosine(input logic [5:0] t);
    logic [4:0] index;
    logic [7:0] value;
    index = t[4] ? 5'd16 - {1'b0, t[3:0]} : {1'b0, t[3:0]};
    case (index)
      5'd0:    value = 8'd127;
      5'd1:    value = 8'd126;
      5'd2:    value = 8'd125;
      5'd3:    value = 8'd122;
      5'd4:    value = 8'd117;
      5'd5:    value = 8'd112;
      5'd6:    value = 8'd106;
      5'd7:    value = 8'd98;
      5'd8:    value = 8'd90;
      5'd9:    value = 8'd81;
      5'd10:   value = 8'd71;
      5'd11:   value = 8'd60;
      5'd12:   value = 8'd49;
      5'd13:   value = 8'd37;
      5'd14:   value = 8'd25;
      5'd15:   value = 8'd12;
      default: value = 8'd0;
    endcase
    return (t[5] ^ t[4]) ? -value : value;
  endfunction

  // Round a segment sum to six bits
  // Only +32 overflows, and inverting its six bits gives the saturated +31.
  function automatic logic signed [8:0] round_segment(input logic signed [8:0] value);
    logic signed [7:0] shifted;
    logic              overflow;
    shifted = 8'((10'(value) + 10'sd2) >>> 2);
    overflow = (shifted[7:5] == 3'b001);
    return 9'(signed'(shifted[5:0] ^ {6{overflow}}));
  endfunction

  // Look up the expected phase step of a quadruple in quarter turns
  // Each row of four holds the cyclic first or second differences of the S1 or S2 quadruple.
  function automatic logic [5:0] expected_step(input logic kind, input logic second, input logic [1:0] position);
    logic [1:0] quarter;
    case ({kind, second, position})
      4'b0000: quarter = 2'd3;
      4'b0001: quarter = 2'd2;
      4'b0010: quarter = 2'd3;
      4'b0011: quarter = 2'd0;
      4'b0100: quarter = 2'd3;
      4'b0101: quarter = 2'd1;
      4'b0110: quarter = 2'd1;
      4'b0111: quarter = 2'd3;
      4'b1000: quarter = 2'd3;
      4'b1001: quarter = 2'd1;
      4'b1010: quarter = 2'd1;
      4'b1011: quarter = 2'd3;
      4'b1100: quarter = 2'd2;
      4'b1101: quarter = 2'd0;
      4'b1110: quarter = 2'd2;
      default: quarter = 2'd0;
    endcase
    return {quarter, 4'd0};
  endfunction

  // Decode the pass
  assign rank = reports_sent[2:0];
  assign frequency_pass = (state == FREQUENCY_RE) || (state == FREQUENCY_IM);
  assign coherent_pass = (state == COHERENT_RE) || (state == COHERENT_IM);
  assign search_pass = (state == THETA_SEARCH) || (state == PHASE_SEARCH);

  // Sequence the passes
  always_comb begin
    pass_end = 1'b0;
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = FETCH;
        end
      end
      FETCH: begin
        pass_end = (code_valid == 4'b1111);
      end
      ENERGY0, ENERGY1: begin
        pass_end = hold_fresh && hold_last;
      end
      FREQUENCY_RE, FREQUENCY_IM, COHERENT_RE, COHERENT_IM: begin
        pass_end = pair_end && product_last;
      end
      THETA_SEARCH, PHASE_SEARCH: begin
        pass_end = product_done;
      end
      COST: begin
        pass_end = (term == 3'd4) && (hypothesis == 3'd7);
      end
      default: begin
        pass_end = rpt_ready && (report_word == 4'd8);
      end
    endcase
    if (pass_end) begin
      case (state)
        FETCH:        next_state = ENERGY0;
        ENERGY0:      next_state = ENERGY1;
        ENERGY1:      next_state = FREQUENCY_RE;
        FREQUENCY_RE: next_state = FREQUENCY_IM;
        FREQUENCY_IM: next_state = THETA_SEARCH;
        THETA_SEARCH: next_state = COHERENT_RE;
        COHERENT_RE:  next_state = COHERENT_IM;
        COHERENT_IM:  next_state = PHASE_SEARCH;
        PHASE_SEARCH: begin
          if (read_window == 2'd3) begin
            next_state = COST;
          end else begin
            next_state = COHERENT_RE;
          end
        end
        COST:         next_state = REPORT;
        default: begin
          if (rank == 3'd7 || abort || abort_pending) begin
            next_state = IDLE;
          end else begin
            next_state = FETCH;
          end
        end
      endcase
    end

    // Stop between packets
    if (abort && state != IDLE && state != REPORT) begin
      next_state = IDLE;
    end
  end

  assign pass_begin = (next_state != state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      reports_sent <= 4'd0;
      abort_pending <= 1'b0;
    end else begin
      state <= next_state;
      done <= (state != IDLE) && (next_state == IDLE);

      // Count the packets
      if (state == IDLE && start) begin
        reports_sent <= 4'd0;
      end else if (state == REPORT && pass_end) begin
        reports_sent <= reports_sent + 4'd1;
      end

      // Hold an abort until the packet ends
      abort_pending <= (state == REPORT) && (abort || abort_pending);
    end
  end

  // Issue the candidate memory reads
  // Words go out from 15 down to 0, so the segments of a window come in order 0 to 3.
  assign read_last = (read_word == 4'd15) && (coherent_pass || read_window == 2'd3);
  assign first_read = conf_rd && (read_word == 4'd0) && (coherent_pass || read_window == 2'd0);
  assign conf_addr = {rank, read_window, ~read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_rd <= 1'b0;
      read_word <= 4'd0;
      read_window <= 2'd0;
    end else begin
      if (pass_begin) begin
        conf_rd <= (next_state == ENERGY0) || (next_state == ENERGY1) || (next_state == FREQUENCY_RE)
                   || (next_state == FREQUENCY_IM) || (next_state == COHERENT_RE) || (next_state == COHERENT_IM);
      end else if (conf_rd && read_last) begin
        conf_rd <= 1'b0;
      end

      if (pass_begin && next_state == ENERGY0) begin
        read_word <= 4'd0;
      end else if (conf_rd) begin
        read_word <= read_word + 4'd1;
      end

      // Step the window after each full window, or after its phase search
      if (pass_begin && next_state == ENERGY0) begin
        read_window <= 2'd0;
      end else if ((conf_rd && read_word == 4'd15 && !coherent_pass) || (state == PHASE_SEARCH && pass_end)) begin
        read_window <= read_window + 2'd1;
      end
    end
  end

  // Take the candidate's code from the lanes' read port
  // Code q reaches lane q mod LANES in pass q div LANES, either while the correlator steps through
  // that pass or in an idle cycle, when the port follows fetch_pass and fetch_seg. Confirmation
  // therefore needs no read port of its own.
  // The pass and lane are registered, to keep the rank decode off the lanes'
  // input path, so the fetch waits one cycle after the rank changes.
  assign code = entry_code[rank];
  assign fetch_pass = code_pass_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pass_wanted <= 4'd0;
      code_lane <= 3'd0;
      fetch_armed <= 1'b0;
    end else begin
      code_pass_wanted <= 4'(code / 5'(LANES));
      code_lane <= 3'(code % 5'(LANES));
      fetch_armed <= (state == FETCH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_chips <= 64'd0;
      code_valid <= 4'd0;
    end else begin
      if (pass_begin && next_state == FETCH) begin
        code_valid <= 4'd0;
      end else if (state == FETCH && fetch_armed && read_pass == code_pass_wanted) begin
        // Each segment is written by a constant select, because a variable part-select
        // on the left maps to a shift that the netlist simulation reads wrongly.
        for (int segment = 0; segment < 4; segment++) begin
          if (read_seg == 2'(segment)) begin
            code_chips[16 * segment +: 16] <= lane_chips[code_lane];
            code_valid[segment] <= 1'b1;
          end
        end
      end
    end
  end

  // Step the segment offered to the idle port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_seg <= 2'd0;
    end else begin
      fetch_seg <= fetch_seg + 2'd1;
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word <= 4'd0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= conf_rd;
      fetch_word <= read_word;
      fetch_last <= conf_rd && read_last;
    end
  end

  // Register the read data
  // The word is taken on every edge, with no enable, to keep the macro output path free of logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 64'd0;
      chips <= 4'd0;
      word_valid <= 1'b0;
      word_index <= 4'd0;
      word_last <= 1'b0;
    end else begin
      word <= mem_rdata;
      chips <= code_chips[4 * fetch_word +: 4];
      word_valid <= fetch_valid;
      word_index <= fetch_word;
      word_last <= fetch_last;
    end
  end

  // Choose the phase by energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= (state == ENERGY1) || ((state != ENERGY0) && !(energy0 > energy1));
    end
  end

  // Correlate four chips of the word
  // Chip 4j + m of a segment lies in byte 7 - 2m - phase of the segment's word j. A chip of -1 inverts the
  // sample, and the count of such chips adds the missing ones of the two's complement.
  always_comb begin
    partial_re = 7'(chips[0]) + 7'(chips[1]) + 7'(chips[2]) + 7'(chips[3]);
    partial_im = partial_re;
    for (int m = 0; m < 4; m++) begin
      logic [7:0] sample;
      sample = phase ? word[8 * (6 - 2 * m) +: 8] : word[8 * (7 - 2 * m) +: 8];
      sample = sample ^ {8{chips[m]}};
      partial_re = partial_re + 7'(signed'(sample[7:4]));
      partial_im = partial_im + 7'(signed'(sample[3:0]));
    end
  end

  // Sum the segment
  // The sum runs free, and only its value after the fourth word of a segment is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_re <= 9'sd0;
      segment_im <= 9'sd0;
      segment_done <= 1'b0;
      segment_index <= 2'd0;
      segment_last <= 1'b0;
    end else begin
      segment_re <= ((word_index[1:0] == 2'd0) ? 9'sd0 : segment_re) + 9'(partial_re);
      segment_im <= ((word_index[1:0] == 2'd0) ? 9'sd0 : segment_im) + 9'(partial_im);
      segment_done <= word_valid && (word_index[1:0] == 2'd3);
      segment_index <= word_index[3:2];
      segment_last <= word_last;
    end
  end

  // Hold the segment, rounded for the frequency passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_re <= 9'sd0;
      hold_im <= 9'sd0;
      previous_re <= 6'sd0;
      previous_im <= 6'sd0;
      hold_fresh <= 1'b0;
      hold_index <= 2'd0;
      hold_last <= 1'b0;
    end else begin
      if (segment_done) begin
        hold_re <= frequency_pass ? round_segment(segment_re) : segment_re;
        hold_im <= frequency_pass ? round_segment(segment_im) : segment_im;
        previous_re <= hold_re[5:0];
        previous_im <= hold_im[5:0];
        hold_index <= segment_index;
        hold_last <= segment_last;
      end
      hold_fresh <= segment_done;
    end
  end

  // Accumulate the energies
  // Both passes sum into energy1, and the first pass total moves to energy0 as the second begins.
  assign energy_sum = energy1 + 13'(magnitude);
  assign magnitude = 10'(hold_re[8] ? -hold_re : hold_re) + 10'(hold_im[8] ? -hold_im : hold_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy0 <= 13'd0;
      energy1 <= 13'd0;
    end else begin
      if (state == ENERGY0 && pass_end) begin
        energy0 <= energy_sum;
      end

      if (pass_begin && (next_state == ENERGY0 || next_state == ENERGY1)) begin
        energy1 <= 13'd0;
      end else if (hold_fresh && (state == ENERGY0 || state == ENERGY1)) begin
        energy1 <= energy_sum;
      end
    end
  end

  // Start a product pair per segment, or every four cycles of a search
  // Segment 0 has no predecessor for the differential product.
  assign pair_start = (hold_fresh && coherent_pass) || (hold_fresh && frequency_pass && hold_index != 2'd0)
                      || (sweep && select_step == 2'd0);
  assign select_active = pair_start || (select_step != 2'd0);

  // Select the operands of each step
  // A pair takes four steps, the low and the high digit of each of its two products.
  always_comb begin
    case (state)
      THETA_SEARCH, PHASE_SEARCH: angle_offset = select_step[1] ? 2'd3 : 2'd0;
      COHERENT_RE:                angle_offset = select_step[1] ? 2'd1 : 2'd0;
      default:                    angle_offset = select_step[1] ? 2'd0 : 2'd3;
    endcase

    // Negate sin by a half turn in COHERENT_RE and -d directly in FREQUENCY_IM
    case (state)
      FREQUENCY_RE: operand_y = select_step[1] ? 8'(previous_im) : 8'(previous_re);
      FREQUENCY_IM: operand_y = select_step[1] ? 8'(previous_re) : -8'(previous_im);
      default:      operand_y = cosine(angle + {angle_offset, 4'd0});
    endcase

    if (search_pass) begin
      operand_x = select_step[1] ? vector_im : vector_re;
    end else begin
      operand_x = select_step[1] ? 18'(hold_im) : 18'(hold_re);
    end
  end

  // Weight the high digit by sixteen
  assign addend = product_step[0] ? {product[20:0], 4'd0} : 25'(product);
  assign accumulator_sum = accumulator + addend;
  assign pair_end = product_valid && (product_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      angle <= 6'd0;
      select_step <= 2'd0;
      operand_x_q <= 18'sd0;
      operand_digit_q <= 5'sd0;
      multiply_valid <= 1'b0;
      multiply_step <= 2'd0;
      product <= 23'sd0;
      product_valid <= 1'b0;
      product_step <= 2'd0;
      product_last <= 1'b0;
      product_angle <= 6'd0;
      product_done <= 1'b0;
      accumulator <= 25'sd0;
    end else begin
      if (pass_begin) begin
        sweep <= (next_state == THETA_SEARCH) || (next_state == PHASE_SEARCH);
      end else if (select_step == 2'd3 && angle == 6'd63) begin
        sweep <= 1'b0;
      end

      // Step t by one in a search, and the derotation angle by -theta per segment
      if (pass_begin) begin
        angle <= 6'd0;
      end else if (select_step == 2'd3) begin
        angle <= angle + (search_pass ? 6'd1 : -theta);
      end

      // Register the operands, multiply, then accumulate
      select_step <= select_step + 2'(select_active);
      operand_x_q <= operand_x;
      operand_digit_q <= select_step[0] ? {operand_y[7], operand_y[7:4]} : {1'b0, operand_y[3:0]};
      multiply_valid <= select_active;
      multiply_step <= select_step;
      product <= 23'(operand_x_q * operand_digit_q);
      product_valid <= multiply_valid;
      product_step <= multiply_step;
      if (select_step == 2'd3) begin
        product_last <= search_pass ? (angle == 6'd63) : hold_last;
        product_angle <= angle;
      end
      product_done <= pair_end && product_last && search_pass;

      if (first_read) begin
        accumulator <= 25'sd0;
      end else if (product_valid && search_pass && product_step == 2'd0) begin
        accumulator <= addend;
      end else if (product_valid) begin
        accumulator <= accumulator_sum;
      end
    end
  end

  // Keep the largest projection, the first angle on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= 25'sd0;
      best_angle <= 6'd0;
    end else begin
      if (pair_end && search_pass && (product_angle == 6'd0 || accumulator_sum > best_value)) begin
        best_value <= accumulator_sum;
        best_angle <= product_angle;
      end
    end
  end

  // Store the frequency and coherent sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_re <= 18'sd0;
      vector_im <= 18'sd0;
      theta <= 6'd0;
    end else begin
      if (pair_end && product_last && (state == FREQUENCY_RE || state == COHERENT_RE)) begin
        vector_re <= accumulator_sum[17:0];
      end
      if (pair_end && product_last && (state == FREQUENCY_IM || state == COHERENT_IM)) begin
        vector_im <= accumulator_sum[17:0];
      end
      if (state == THETA_SEARCH && pass_end) begin
        theta <= best_angle;
      end
    end
  end

  // Remove the carrier and difference the phases
  assign phase_adjusted = best_angle - carrier;
  assign first_new = phase_adjusted - last_phase;
  assign second_new = first_new - first_difference[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= 6'd0;
      last_phase <= 6'd0;
      first_difference <= '0;
      second_difference <= '0;
    end else begin
      if (pass_begin && next_state == ENERGY0) begin
        carrier <= 6'd0;
      end else if (state == PHASE_SEARCH && pass_end) begin
        carrier <= carrier + carrier_step;
      end

      if (state == PHASE_SEARCH && pass_end) begin
        last_phase <= phase_adjusted;
        first_difference <= {first_new, first_difference[2:1]};
        second_difference <= {second_new, second_difference[1]};
      end
    end
  end

  // Score the eight hypotheses one term per cycle
  assign term_value = (term < 3'd3) ? first_difference[term[1:0]] : second_difference[term[0] ^ 1'b1];
  assign term_position = ((term < 3'd3) ? term[1:0] : {1'b0, term[0] ^ 1'b1}) + hypothesis[1:0];
  assign expected = expected_step(hypothesis[2], term >= 3'd3, term_position);
  assign difference = term_value - expected;
  assign distance = difference[5] ? -difference : difference;
  assign hypothesis_cost = cost_sum + 8'(distance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= 3'd0;
      hypothesis <= 3'd0;
      cost_sum <= 8'd0;
      best_cost <= 8'd0;
      second_cost <= 8'd0;
      best_hypothesis <= 3'd0;
    end else begin
      if (pass_begin) begin
        term <= 3'd0;
        hypothesis <= 3'd0;
        cost_sum <= 8'd0;
      end else if (state == COST && term == 3'd4) begin
        term <= 3'd0;
        hypothesis <= hypothesis + 3'd1;
        cost_sum <= 8'd0;
      end else if (state == COST) begin
        term <= term + 3'd1;
        cost_sum <= hypothesis_cost;
      end

      // Keep the best and second-best costs, the first hypothesis on a tie
      if (pass_begin && next_state == COST) begin
        best_cost <= 8'd255;
        second_cost <= 8'd255;
      end else if (state == COST && term == 3'd4) begin
        if (hypothesis_cost < best_cost) begin
          second_cost <= best_cost;
          best_cost <= hypothesis_cost;
          best_hypothesis <= hypothesis;
        end else if (hypothesis_cost < second_cost) begin
          second_cost <= hypothesis_cost;
        end
      end
    end
  end

  // Decide against the margin
  assign decided = (second_cost - best_cost) >= margin;

  // Queue the coherent sums
  // The four sums shift in as each phase search ends and shift out word by word in the report.
  assign coherent_shift = (state == PHASE_SEARCH && pass_end) || (rpt_valid && rpt_ready && report_word[3:2] == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent <= '0;
    end else if (coherent_shift) begin
      coherent <= {vector_re[17:2], vector_im[17:2], coherent[3:1]};
    end
  end

  // Send the candidate report
  assign rpt_valid = (state == REPORT);

  always_comb begin
    case (report_word)
      4'd0:    rpt_data = {8'h90, 8'd8, 13'd0, rank};
      4'd1:    rpt_data = {2'd0, best_hypothesis[1:0], 1'b0, best_hypothesis[2], decided, phase,
                           3'd0, entry_code[rank], 3'd0, entry_position[rank]};
      4'd2:    rpt_data = {8'd0, entry_metric[rank]};
      4'd3:    rpt_data = {8'd0, second_cost, best_cost, 2'd0, theta};
      4'd4, 4'd5, 4'd6, 4'd7: rpt_data = coherent[0];
      default: rpt_data = {3'd0, energy1, 3'd0, energy0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_word <= 4'd0;
    end else begin
      if (pass_begin) begin
        report_word <= 4'd0;
      end else if (rpt_valid && rpt_ready) begin
        report_word <= report_word + 4'd1;
      end
    end
  end

endmodule

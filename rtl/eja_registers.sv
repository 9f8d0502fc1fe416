// Configuration and status registers on core_clk
//
// APB accesses arrive from the bridge as a request toggle with the address and
// data held stable, and are answered by an acknowledge toggle with the response
// held stable. A core reset raises a notice to the bridge and holds it until the
// bridge answers. The datapath reads the settings shadow, which follows the
// staging registers while no record is in the pipeline and takes a snapshot
// of them when an apply command tags a group.
module eja_registers
  import eja_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              request_toggle,
  input  logic [15:0]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_data,
  output logic              acknowledge_toggle,
  output logic [31:0]       response_data,
  output logic              response_error,
  output logic              reset_notice,
  input  logic              notice_answer,

  output settings_t         settings,
  output logic              apply_pending,
  output logic              apply_immediate,
  output logic [19:0]       apply_group,
  input  logic              apply_taken,
  input  logic              apply_done,
  input  logic              record_idle,
  input  logic              record_active,
  input  logic [9:0][15:0]  lms_state,

  output logic              averager_arm,
  output logic [12:0]       pattern_length,
  output logic [7:0]        pattern_repeats,
  input  logic              averager_armed,
  input  logic              averager_accumulating,
  input  logic              averager_done,
  input  logic [21:0]       averager_count,
  output logic              sums_read,
  output logic [12:0]       sums_position,
  input  logic [31:0]       sums_data,
  input  logic              sums_valid
);

  localparam logic [31:0] IDENTIFICATION = 32'h454A4101;

  // Unity gain (0x100) for every pair with a transition, 0 where a[k-1] = a[k]
  localparam logic [15:0][11:0] TE_WEIGHT_RESET =
      192'h000_100_100_100_100_000_100_100_100_100_000_100_100_100_100_000;

  // Crossings from the bridge
  logic request_sync;
  logic answer_sync;

  eja_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  eja_sync u_answer_sync (
    .clk (clk),
    .d   (notice_answer),
    .q   (answer_sync)
  );

  // Core reset notice
  // The notice is set by the reset and ends at the first high answer that
  // follows a low answer seen after the reset, so an answer left over from an
  // earlier handshake cannot end it. The bridge pulses its answer while it
  // sees the notice.
  logic notice_q;
  logic answer_low_seen_q;
  logic blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_q <= 1'b1;
      answer_low_seen_q <= 1'b0;
    end else begin
      if (!answer_sync) begin
        answer_low_seen_q <= 1'b1;
      end
      if (notice_q & answer_low_seen_q & answer_sync) begin
        notice_q <= 1'b0;
      end
    end
  end

  assign reset_notice = notice_q;
  assign blocked = reset | notice_q;

  // Access sequence
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SUMS
  } access_state_t;

  access_state_t access_state_q;
  logic          acknowledge_q;
  logic [15:0]   access_address_q;
  logic          access_write_q;
  logic [31:0]   access_data_q;
  logic [31:0]   response_data_q;
  logic          response_error_q;
  logic          request_new;

  assign request_new = (request_sync != acknowledge_q) & ~blocked & (access_state_q == ACCESS_IDLE);

  // Address decode
  logic        aligned;
  logic        in_sums;
  logic [5:0]  word_index;
  logic        is_id;
  logic        is_status;
  logic        is_control;
  logic        is_apply;
  logic        is_count;
  logic        is_pattern;
  logic        is_phase;
  logic        is_freq;
  logic        is_loop;
  logic        is_dfe;
  logic        is_thresholds;
  logic        is_lms;
  logic        is_ctle_select;
  logic        is_ffe;
  logic        is_weight;
  logic        is_lms_state;
  logic        is_ctle_table;
  logic [3:0]  table_index;

  assign aligned = access_address_q[1:0] == 2'b00;
  assign in_sums = access_address_q[15];
  assign word_index = access_address_q[7:2];
  assign table_index = access_address_q[5:2];

  always_comb begin
    logic low_page;
    logic table_page;

    low_page = access_address_q[14:8] == 7'd0;
    table_page = access_address_q[14:8] == 7'd1;
    is_id = low_page & (word_index == 6'h00);
    is_status = low_page & (word_index == 6'h01);
    is_control = low_page & (word_index == 6'h02);
    is_apply = low_page & (word_index == 6'h03);
    is_count = low_page & (word_index == 6'h04);
    is_pattern = low_page & (word_index == 6'h08);
    is_phase = low_page & (word_index == 6'h09);
    is_freq = low_page & (word_index == 6'h0A);
    is_loop = low_page & (word_index == 6'h0B);
    is_dfe = low_page & (word_index == 6'h0C);
    is_thresholds = low_page & (word_index == 6'h0D);
    is_lms = low_page & (word_index == 6'h0E);
    is_ctle_select = low_page & (word_index == 6'h0F);
    is_ffe = low_page & (word_index >= 6'h10) & (word_index <= 6'h19);
    is_weight = low_page & (word_index >= 6'h20) & (word_index <= 6'h27);
    is_lms_state = low_page & (word_index >= 6'h30) & (word_index <= 6'h39);
    is_ctle_table = table_page & (word_index <= 6'h0F);
  end

  // Staging registers
  logic [12:0]       pattern_length_q;
  logic [7:0]        pattern_repeats_q;
  logic [23:0]       phase_init_q;
  logic [23:0]       freq_init_q;
  logic [3:0]        loop_kp_q;
  logic [3:0]        loop_ki_q;
  logic              loop_kp_enable_q;
  logic              loop_ki_enable_q;
  logic [7:0]        dfe_tap_q;
  logic [2:0][7:0]   thresholds_q;
  logic [7:0]        lms_amplitude_q;
  logic [2:0]        lms_mu_q;
  logic              lms_freeze_q;
  logic [3:0]        ctle_select_q;
  logic [9:0][7:0]   ffe_tap_q;
  logic [15:0][11:0] te_weight_q;
  logic [15:0][31:0] ctle_table_q;
  logic [19:0]       apply_group_q;
  logic              apply_load_taps_q;
  logic              apply_immediate_q;

  // Apply and averager state
  logic apply_pending_q;
  logic apply_in_flight_q;
  logic apply_busy;

  assign apply_busy = apply_pending_q | apply_in_flight_q;

  // Access checks
  logic decode;
  logic read_only;
  logic mapped;
  logic averager_busy;
  logic refused;
  logic error;
  logic write_accept;
  logic apply_command;
  logic arm_command;

  assign decode = access_state_q == ACCESS_DECODE;
  assign averager_busy = averager_armed | averager_accumulating;
  assign mapped = in_sums | is_id | is_status | is_control | is_apply | is_count | is_pattern | is_phase
                | is_freq | is_loop | is_dfe | is_thresholds | is_lms | is_ctle_select | is_ffe
                | is_weight | is_lms_state | is_ctle_table;
  assign read_only = in_sums | is_id | is_status | is_count | is_lms_state;

  always_comb begin
    refused = 1'b0;
    if (access_write_q) begin
      if (read_only) begin
        refused = 1'b1;
      end
      if (is_pattern & (access_data_q[12:0] < 13'd32)) begin
        refused = 1'b1;
      end
      if (is_apply & (apply_busy | (~access_data_q[30] & (access_data_q[19:0] < 20'd12)))) begin
        refused = 1'b1;
      end
      if (is_control & access_data_q[0] & averager_busy) begin
        refused = 1'b1;
      end
    end else if (in_sums & averager_busy) begin
      refused = 1'b1;
    end
  end

  assign error = ~aligned | ~mapped | refused;
  assign write_accept = decode & access_write_q & ~error;
  assign apply_command = write_accept & is_apply;
  assign arm_command = write_accept & is_control & access_data_q[0];

  // Commit
  // A write takes effect in the cycle after its decode, so that the address
  // decode reaches no clock gate in its own cycle. The access registers hold
  // still until the next request, which comes only after the acknowledge.
  logic config_commit_q;
  logic apply_commit_q;
  logic arm_commit_q;

  always_ff @(posedge clk) begin
    config_commit_q <= write_accept & ~is_control & ~reset;
    apply_commit_q <= apply_command & ~reset;
    arm_commit_q <= arm_command & ~reset;
  end

  // Read data
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {27'd0, record_active, apply_busy, averager_done, averager_accumulating, averager_armed};

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = IDENTIFICATION;
    end
    if (is_status) begin
      read_value = status_value;
    end
    if (is_apply) begin
      read_value = {1'b0, apply_immediate_q, apply_load_taps_q, 9'd0, apply_group_q};
    end
    if (is_count) begin
      read_value = {10'd0, averager_count};
    end
    if (is_pattern) begin
      read_value = {8'd0, pattern_repeats_q, 3'd0, pattern_length_q};
    end
    if (is_phase) begin
      read_value = {8'd0, phase_init_q};
    end
    if (is_freq) begin
      read_value = {8'd0, freq_init_q};
    end
    if (is_loop) begin
      read_value = {22'd0, loop_ki_enable_q, loop_kp_enable_q, loop_ki_q, loop_kp_q};
    end
    if (is_dfe) begin
      read_value = {24'd0, dfe_tap_q};
    end
    if (is_thresholds) begin
      read_value = {8'd0, thresholds_q};
    end
    if (is_lms) begin
      read_value = {15'd0, lms_freeze_q, 5'd0, lms_mu_q, lms_amplitude_q};
    end
    if (is_ctle_select) begin
      read_value = {28'd0, ctle_select_q};
    end
    if (is_ffe) begin
      read_value = {24'd0, ffe_tap_q[word_index - 6'h10]};
    end
    if (is_weight) begin
      read_value = {4'd0, te_weight_q[{word_index[2:0], 1'b1}], 4'd0, te_weight_q[{word_index[2:0], 1'b0}]};
    end
    if (is_lms_state) begin
      read_value = {16'd0, lms_state[word_index - 6'h30]};
    end
    if (is_ctle_table) begin
      read_value = ctle_table_q[table_index];
    end
  end

  // Access sequence
  logic sums_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state_q <= ACCESS_IDLE;
      sums_read_q <= 1'b0;
    end else begin
      sums_read_q <= 1'b0;
      case (access_state_q)
        ACCESS_IDLE: begin
          if (request_new) begin
            access_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (~error & ~access_write_q & in_sums) begin
            access_state_q <= ACCESS_SUMS;
            sums_read_q <= 1'b1;
          end else begin
            access_state_q <= ACCESS_IDLE;
          end
        end
        default: begin
          if (sums_valid) begin
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are stable from the toggle until the acknowledge, so
  // they are taken as the request is seen.
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_address_q <= request_address;
      access_write_q <= request_write;
      access_data_q <= request_data;
    end
  end

  // Response and acknowledge
  // While the bridge answers the notice it ignores the acknowledge, so the
  // core takes the request toggle as already seen then. Doing so at the reset
  // itself could reach the bridge ahead of the notice and end a pending access
  // without an error.
  logic respond;

  assign respond = (decode & (error | access_write_q | ~in_sums)) | ((access_state_q == ACCESS_SUMS) & sums_valid);

  always_ff @(posedge clk) begin
    if (notice_q & answer_sync) begin
      acknowledge_q <= request_sync;
    end else if (respond & ~reset) begin
      acknowledge_q <= ~acknowledge_q;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      response_error_q <= error;
      if (decode) begin
        response_data_q <= (error | access_write_q) ? 32'd0 : read_value;
      end else begin
        response_data_q <= sums_data;
      end
    end
  end

  assign acknowledge_toggle = acknowledge_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;
  assign sums_read = sums_read_q;
  assign sums_position = access_address_q[14:2];

  // Staging register writes
  logic config_clk;


  eja_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_commit_q | reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      pattern_length_q <= 13'h1FFF;
      pattern_repeats_q <= 8'd0;
      phase_init_q <= 24'd0;
      freq_init_q <= 24'd0;
      loop_kp_q <= 4'd0;
      loop_ki_q <= 4'd0;
      loop_kp_enable_q <= 1'b0;
      loop_ki_enable_q <= 1'b0;
      dfe_tap_q <= 8'd0;
      thresholds_q <= 24'h4000C0;
      lms_amplitude_q <= 8'h20;
      lms_mu_q <= 3'd0;
      lms_freeze_q <= 1'b1;
      ctle_select_q <= 4'd0;
      for (int tap = 0; tap < 10; tap++) begin
        ffe_tap_q[tap] <= (tap == 3) ? 8'd64 : 8'd0;
      end
      te_weight_q <= TE_WEIGHT_RESET;
      for (int entry = 0; entry < 16; entry++) begin
        ctle_table_q[entry] <= 32'h00000040;
      end
      apply_group_q <= 20'd0;
      apply_load_taps_q <= 1'b0;
      apply_immediate_q <= 1'b0;
    end else begin
      if (is_pattern) begin
        pattern_length_q <= access_data_q[12:0];
        pattern_repeats_q <= access_data_q[23:16];
      end
      if (is_phase) begin
        phase_init_q <= access_data_q[23:0];
      end
      if (is_freq) begin
        freq_init_q <= access_data_q[23:0];
      end
      if (is_loop) begin
        loop_kp_q <= access_data_q[3:0];
        loop_ki_q <= access_data_q[7:4];
        loop_kp_enable_q <= access_data_q[8];
        loop_ki_enable_q <= access_data_q[9];
      end
      if (is_dfe) begin
        dfe_tap_q <= access_data_q[7:0];
      end
      if (is_thresholds) begin
        thresholds_q <= access_data_q[23:0];
      end
      if (is_lms) begin
        lms_amplitude_q <= access_data_q[7:0];
        lms_mu_q <= access_data_q[10:8];
        lms_freeze_q <= access_data_q[16];
      end
      if (is_ctle_select) begin
        ctle_select_q <= access_data_q[3:0];
      end
      if (is_ffe) begin
        ffe_tap_q[word_index - 6'h10] <= access_data_q[7:0];
      end
      if (is_weight) begin
        te_weight_q[{word_index[2:0], 1'b0}] <= access_data_q[11:0];
        te_weight_q[{word_index[2:0], 1'b1}] <= access_data_q[27:16];
      end
      if (is_ctle_table) begin
        ctle_table_q[table_index] <= access_data_q;
      end
      if (is_apply) begin
        apply_group_q <= access_data_q[19:0];
        apply_load_taps_q <= access_data_q[29];
        apply_immediate_q <= access_data_q[30];
      end
    end
  end

  // Apply command
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_pending_q <= 1'b0;
      apply_in_flight_q <= 1'b0;
    end else begin
      if (apply_commit_q) begin
        apply_pending_q <= 1'b1;
      end
      if (apply_taken) begin
        apply_pending_q <= 1'b0;
        apply_in_flight_q <= 1'b1;
      end
      if (apply_done) begin
        apply_in_flight_q <= 1'b0;
      end
    end
  end

  assign apply_pending = apply_pending_q;
  assign apply_immediate = apply_immediate_q;
  assign apply_group = apply_group_q;

  // Settings shadow
  settings_t staged;
  settings_t shadow_q;
  logic      shadow_clk;

  always_comb begin
    staged.ctle_taps = ctle_table_q[ctle_select_q];
    staged.ffe_taps = ffe_tap_q;
    staged.load_taps = ~apply_taken | apply_load_taps_q;
    staged.dfe_tap = dfe_tap_q;
    staged.thresholds = thresholds_q;
    staged.lms_amplitude = lms_amplitude_q;
    staged.lms_mu = lms_mu_q;
    staged.lms_freeze = lms_freeze_q;
    staged.loop_kp = loop_kp_q;
    staged.loop_ki = loop_ki_q;
    staged.loop_kp_enable = loop_kp_enable_q;
    staged.loop_ki_enable = loop_ki_enable_q;
    staged.te_weights = te_weight_q;
    staged.phase_init = phase_init_q;
    staged.freq_init = freq_init_q;
  end

  eja_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (record_idle | apply_taken | reset),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      shadow_q <= '0;
      shadow_q.ctle_taps <= 32'h00000040;
      shadow_q.ffe_taps[3] <= 8'd64;
      shadow_q.load_taps <= 1'b1;
      shadow_q.thresholds <= 24'h4000C0;
      shadow_q.lms_amplitude <= 8'h20;
      shadow_q.lms_freeze <= 1'b1;
      shadow_q.te_weights <= TE_WEIGHT_RESET;
    end else begin
      shadow_q <= staged;
    end
  end

  assign settings = shadow_q;

  // Averager control
  assign averager_arm = arm_commit_q;
  assign pattern_length = pattern_length_q;
  assign pattern_repeats = pattern_repeats_q;

endmodule

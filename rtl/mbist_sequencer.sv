// Core side of the memory self-test. A synchronized request starts a March C- run over
// six data backgrounds once the function has drained, and the command goes to the
// collars of all eight SRAMs at once. The run ends after the last read or at the first
// mismatch with a pass or a fail level, and the SRAMs are handed back only when the
// request falls. Only the request synchronizer and two flags run on the ungated clock;
// the rest sits behind its own gate.
module mbist_sequencer (
  input  logic        clock,
  input  logic        core_clock,
  input  logic        reset_n,
  input  logic        both_reset_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        busy,
  input  logic [7:0]  mismatch,
  output logic        wake,
  output logic        hold,
  output logic        collar_enable,
  output logic        command_own,
  output logic        command_run,
  output logic        command_write,
  output logic        command_read,
  output logic        command_complement,
  output logic [2:0]  command_background,
  output logic [7:0]  command_address,
  output logic        done_pass,
  output logic        done_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    OWN,
    MARCH,
    DRAIN,
    FINISH,
    FINISHED,
    RELEASE
  } state_type;

  localparam int TAG_STAGES = 6;

  state_type  state;
  logic [2:0] step;
  logic       owned;
  logic       request_synchronized;
  logic       armed;
  logic       run_request;
  logic       pending;
  logic       sequencer_clock;
  logic       fail;

  // Request on the ungated clock
  // The synchronizer keeps its value through a core reset alone, so a request
  // still high after that reset is not taken for a new rise.
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clock        (clock),
    .reset_n      (both_reset_n),
    .data         (request),
    .synchronized (request_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      run_request <= 1'b0;
    end else begin
      if (run_request) begin
        armed <= 1'b0;
      end else if (!request_synchronized && !owned) begin
        armed <= 1'b1;
      end
      run_request <= request_synchronized && (run_request || armed);
    end
  end

  assign owned = (state != IDLE);
  assign pending = run_request ? (state != FINISHED) : owned;
  assign wake = pending;
  assign hold = run_request | owned;

  clock_gate u_sequencer_gate (
    .clock       (core_clock),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clock (sequencer_clock)
  );

  // March position
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic       two_operations;
  logic       descending;
  logic       last_operation;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_operation = (background == 3'd5) && (element == 3'd5) && (count == 8'd255);

  // Tags of the commands in flight, to name the first mismatch
  logic [2:0]                  command_element;
  logic [TAG_STAGES-1:0][2:0]  tag_element;
  logic [TAG_STAGES-1:0][2:0]  tag_background;
  logic [TAG_STAGES-1:0][7:0]  tag_address;
  logic [7:0]                  flag;

  // Nothing in the block reads the record: a scan unload does, so synthesis
  // must keep it.
  (* keep *) logic [2:0]       record_element;
  (* keep *) logic [2:0]       record_background;
  (* keep *) logic [7:0]       record_address;

  always_ff @(posedge sequencer_clock) begin
    tag_element <= {tag_element[TAG_STAGES-2:0], command_element};
    tag_background <= {tag_background[TAG_STAGES-2:0], command_background};
    tag_address <= {tag_address[TAG_STAGES-2:0], command_address};
  end

  // Sequence
  always_ff @(posedge sequencer_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= 3'd0;
      collar_enable <= 1'b0;
      command_own <= 1'b0;
      command_run <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_complement <= 1'b0;
      command_background <= 3'd0;
      command_address <= 8'd0;
      command_element <= 3'd0;
      background <= 3'd0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
      done_pass <= 1'b0;
      done_fail <= 1'b0;
    end else begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      step <= step + 3'd1;

      case (state)
        IDLE: begin
          if (run_request) begin
            state <= HOLD;
            step <= 3'd0;
            background <= 3'd0;
            element <= 3'd0;
            count <= 8'd0;
            second <= 1'b0;
          end
        end

        // Readies are held low; wait for the pipeline and the last fill writes
        HOLD: begin
          if (busy) begin
            step <= 3'd0;
          end else if (step == 3'd3) begin
            state <= OWN;
            step <= 3'd0;
            collar_enable <= 1'b1;
          end
        end

        // BIST enables rise with both ports idle
        OWN: begin
          command_own <= 1'b1;
          command_run <= 1'b1;
          if (step == 3'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          step <= 3'd0;
          if (mismatch != 8'd0) begin
            state <= DRAIN;
          end else begin
            command_element <= element;
            command_background <= background;
            command_address <= descending ? ~count : count;
            command_write <= !two_operations ? (element == 3'd0) : second;
            command_read <= !two_operations ? (element == 3'd5) : !second;
            command_complement <= two_operations && (second ^ !element[0]);
            if (two_operations && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              count <= count + 8'd1;
              if (count == 8'd255) begin
                element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                if (element == 3'd5) begin
                  background <= background + 3'd1;
                end
              end
            end
            if (last_operation) begin
              state <= DRAIN;
            end
          end
        end

        // Let the last reads reach the flags
        DRAIN: begin
          if (step == 3'd6) begin
            state <= FINISH;
            step <= 3'd0;
            command_run <= 1'b0;
          end
        end

        FINISH: begin
          if (step == 3'd1) begin
            state <= FINISHED;
            collar_enable <= 1'b0;
            done_pass <= !fail;
            done_fail <= fail;
          end
        end

        FINISHED: begin
        end

        // BIST enables fall two cycles after the last port enable
        default: begin
          if (step == 3'd1) begin
            command_own <= 1'b0;
          end
          if (step == 3'd5) begin
            state <= IDLE;
            collar_enable <= 1'b0;
          end
        end
      endcase

      // A falling request ends the run in any state
      if (!run_request && state != IDLE && state != RELEASE) begin
        state <= RELEASE;
        step <= 3'd0;
        collar_enable <= 1'b1;
        command_run <= 1'b0;
        command_write <= 1'b0;
        command_read <= 1'b0;
        done_pass <= 1'b0;
        done_fail <= 1'b0;
      end
    end
  end

  // Flags and the first mismatch
  always_ff @(posedge sequencer_clock or negedge reset_n) begin
    if (!reset_n) begin
      flag <= 8'd0;
      fail <= 1'b0;
      record_element <= 3'd0;
      record_background <= 3'd0;
      record_address <= 8'd0;
    end else if (state == IDLE) begin
      flag <= 8'd0;
      fail <= 1'b0;
      record_element <= 3'd0;
      record_background <= 3'd0;
      record_address <= 8'd0;
    end else begin
      flag <= flag | mismatch;
      fail <= (flag | mismatch) != 8'd0;
      if (flag == 8'd0 && mismatch != 8'd0) begin
        record_element <= tag_element[TAG_STAGES-1];
        record_background <= tag_background[TAG_STAGES-1];
        record_address <= tag_address[TAG_STAGES-1];
      end
    end
  end

endmodule

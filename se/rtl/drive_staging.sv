// Drive staging locks a 32-cycle frame counter to the converter's cavity 0
// word and schedules one run per locked frame. A word is taken for its cavity
// only in its own frame cycle of a frame that has a run scheduled, and it
// waits in a six-word buffer until the engine issues that cavity's slots.
// A cavity 0 word in any other frame cycle relocks the counter, cancels a run
// whose issue has not begun and zeroes the words a running run has not yet had.
// A sticky flag per cavity tells that a run drove the cavity with zero because
// its word was not taken.
module drive_staging (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        run,
  input  logic        cv_drive_valid,
  input  logic [2:0]  cv_drive_index,
  input  logic [31:0] cv_drive_iq,
  output logic        run_start,
  output logic        run_cancel,
  output logic        issue_start,
  output logic [31:0] drive_iq,
  output logic        locked,
  output logic        relock,
  output logic [5:0]  missed
);

  localparam int CAVITIES = 6;
  localparam int SLOTS = 24;

  logic        port_valid;
  logic [2:0]  port_index;
  logic [31:0] port_iq;

  logic [4:0]  frame_cycle;
  logic        relock_cycle;
  logic        scheduled;
  logic        abort;
  logic        word_taken;

  logic [CAVITIES-1:0][31:0] buffer;
  logic        issuing;
  logic [4:0]  slot;
  logic [31:0] slot_word;

  // Converter port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_index <= 3'd0;
      port_iq <= 32'd0;
    end else begin
      port_valid <= cv_drive_valid;
      port_index <= cv_drive_index;
      port_iq <= cv_drive_iq;
    end
  end

  // Frame lock
  assign relock_cycle = run & port_valid & (port_index == 3'd0) & (~locked | (frame_cycle != 5'd0));
  assign relock = relock_cycle & locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 5'd0;
      locked <= 1'b0;
    end else begin
      frame_cycle <= relock_cycle ? 5'd1 : frame_cycle + 5'd1;
      locked <= run & (locked | relock_cycle);
    end
  end

  // Run scheduling
  // A scheduled frame runs from run_start to its last word at frame cycle 5.
  // It ends early on a relock or when run falls, and in frame cycles 24 to 31
  // that also cancels the run, whose issue has not begun.
  assign run_start = run & locked & (frame_cycle == 5'd23) & ~relock_cycle;
  assign abort = scheduled & (relock_cycle | ~run);
  assign run_cancel = abort & (frame_cycle[4:3] == 2'b11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduled <= 1'b0;
    end else if (abort || frame_cycle == 5'd5) begin
      scheduled <= 1'b0;
    end else if (run_start) begin
      scheduled <= 1'b1;
    end
  end

  // Drive buffer
  // When a scheduled frame ends early, the entries it has not reached yet are
  // cleared, because they still hold the previous frame's words.
  assign word_taken = scheduled & run & port_valid & (port_index == frame_cycle[2:0]) & (frame_cycle < 5'd6);

  // Each word takes a clock edge only in its own frame cycle or when cleared.
  for (genvar cavity = 0; cavity < CAVITIES; cavity++) begin : g_buffer
    logic        word_clk;
    logic        word_load;
    logic        word_enable;
    logic [31:0] word;
    logic        flag;

    assign word_load = scheduled & (frame_cycle == 5'(cavity));
    assign word_enable = word_load | (abort & (frame_cycle < 5'(cavity)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= (word_load & word_taken) ? port_iq : 32'd0;
      end
    end

    assign buffer[cavity] = word;

    // Missed word: the entry takes an edge without its own word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else begin
        flag <= run & (flag | (word_enable & ~(word_load & word_taken)));
      end
    end

    assign missed[cavity] = flag;
  end

  // Issue sequence
  // The slot count runs from the frame's own issue, not from the frame
  // counter, so a run that is issuing when the counter relocks still finishes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_start <= 1'b0;
      issuing <= 1'b0;
      slot <= 5'd0;
    end else begin
      issue_start <= scheduled & (frame_cycle == 5'd0);
      if (scheduled && frame_cycle == 5'd0) begin
        issuing <= 1'b1;
        slot <= 5'd0;
      end else if (issuing) begin
        issuing <= slot != 5'(SLOTS - 1);
        slot <= slot + 5'd1;
      end
    end
  end

  // Drive word toward the engine, one buffer entry for the four slots of a cavity
  always_comb begin
    case (slot[4:2])
      3'd0: slot_word = buffer[0];
      3'd1: slot_word = buffer[1];
      3'd2: slot_word = buffer[2];
      3'd3: slot_word = buffer[3];
      3'd4: slot_word = buffer[4];
      3'd5: slot_word = buffer[5];
      default: slot_word = 32'd0;
    endcase
  end

  // The word loads in the first slot of each cavity and once more, to zero,
  // after the last. Entry c changes only in frame cycles 0 to c of a scheduled
  // frame, before the cavity's slots, so it holds through all four of them.
  logic issued;
  logic drive_load;
  logic drive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issuing;
    end
  end

  assign drive_load = issuing ? (slot[1:0] == 2'd0) : issued;

  clock_gate u_drive_gate (.clk, .enable (drive_load), .scan_en, .gated_clk (drive_clk));

  always_ff @(posedge drive_clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_iq <= 32'd0;
    end else begin
      drive_iq <= issuing ? slot_word : 32'd0;
    end
  end

  // Every skipped load would have loaded the value held
  drive_word_held : assert property (@(posedge clk) disable iff (!rst_n)
    drive_load || drive_iq == (issuing ? slot_word : 32'd0));

endmodule

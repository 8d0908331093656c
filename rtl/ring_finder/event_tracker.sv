// Event order, completion, stream holds and slot clears.
module event_tracker
  import ring_finder_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          soft_reset,

  // INGEST
  input  logic [3:0]                    close_valid,
  input  logic [3:0][TAG_BITS-1:0]      close_tag,
  input  logic                          ingest_idle,
  output logic [3:0][TAGS-1:0]          tag_blocked,   // closed bits of the next cycle

  // FILL
  input  logic [BANKS-1:0]              marker_valid,
  input  logic [BANKS-1:0][3:0]         marker_stream,   // one-hot
  input  logic [BANKS-1:0]              clear_done,
  input  logic [BANKS-1:0]              fill_idle,
  input  logic [BANKS-1:0]              fill_reset_clear,
  output logic                          clear_start,
  output logic [TAG_BITS-1:0]           clear_tag,

  // SCHEDULER
  input  logic                          complete_pop,
  input  logic                          release_valid,
  input  logic [TAG_BITS-1:0]           release_tag,
  output logic                          complete_valid,
  output logic [TAG_BITS-1:0]           complete_tag,

  // STATUS
  output logic                          empty,
  output logic                          clearing
);

  localparam int STREAMS = 4;
  localparam int COUNT_BITS = TAG_BITS + 1;   // events are counted modulo 64

  // CLOSED SLOTS
  logic [STREAMS-1:0]  closed [TAGS];
  logic [STREAMS-1:0]  closed_next [TAGS];
  logic [TAG_BITS-1:0] running_tag;         // slot being cleared
  logic                clear_finish;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      closed_next[t] = closed[t];
      for (int s = 0; s < STREAMS; s++) begin
        if (close_valid[s] && close_tag[s] == TAG_BITS'(t)) begin
          closed_next[t][s] = 1'b1;
        end
      end
      if (soft_reset || (clear_finish && running_tag == TAG_BITS'(t))) begin
        closed_next[t] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        closed[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        closed[t] <= closed_next[t];
      end
    end
  end

  // FIRST CLOSE
  logic [TAGS-1:0]     first_close;
  logic [TAG_BITS-1:0] first_tag;

  always_comb begin
    first_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      first_close[t] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (close_valid[s] && close_tag[s] == TAG_BITS'(t) && closed[t] == '0) begin
          first_close[t] = 1'b1;
        end
      end
      if (first_close[t]) begin
        first_tag = first_tag | TAG_BITS'(t);
      end
    end
  end

  // EVENT ORDER
  // Every stream sends its events in the same order, so the first close of each slot gives the
  // order of events, and only one slot can see its first close in a cycle.
  logic [TAG_BITS-1:0]   order [TAGS];
  logic [COUNT_BITS-1:0] opened;       // events closed by at least one stream
  logic [COUNT_BITS-1:0] completed;
  logic [COUNT_BITS-1:0] taken;        // events popped by the scheduler

  logic open_event;

  assign open_event = |first_close;

  always_ff @(posedge clk) begin
    if (open_event) begin
      order[opened[TAG_BITS-1:0]] <= first_tag;
    end
  end

  // MARKER COUNTS
  // At most 32 events are open, so the markers a stream has passed through a bank number between
  // the completed events and 32 beyond. The oldest open event is complete once none of the
  // sixteen counts still equals the count of completed events.
  logic [COUNT_BITS-1:0] passed [STREAMS][BANKS];
  logic                  head_complete;

  always_comb begin
    head_complete = (completed != opened);
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (passed[s][b] == completed) begin
          head_complete = 1'b0;
        end
      end
    end
  end

  // COMPLETION QUEUE
  logic pop;

  assign complete_valid = (taken != completed);
  assign complete_tag = order[taken[TAG_BITS-1:0]];
  assign pop = complete_pop & complete_valid;

  // CLEAR SELECT
  // One slot is cleared at a time in all four banks, so a bank needs no queue of releases.
  logic [TAGS-1:0]     released;
  logic                clear_running;
  logic [BANKS-1:0]    cleared;

  always_comb begin
    clear_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (released[t]) begin
        clear_tag = TAG_BITS'(t);
      end
    end
  end

  assign clear_start = ~clear_running & (|released);
  assign clear_finish = clear_running & (&(cleared | clear_done));

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          passed[s][b] <= '0;
        end
      end
      opened <= '0;
      completed <= '0;
      taken <= '0;
      released <= '0;
      clear_running <= 1'b0;
      cleared <= '0;
    end else if (soft_reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          passed[s][b] <= '0;
        end
      end
      opened <= '0;
      completed <= '0;
      taken <= '0;
      released <= '0;
      clear_running <= 1'b0;
      cleared <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (marker_valid[b] && marker_stream[b][s]) begin
            passed[s][b] <= passed[s][b] + 1'b1;
          end
        end
      end

      opened <= opened + COUNT_BITS'(open_event);
      completed <= completed + COUNT_BITS'(head_complete);
      taken <= taken + COUNT_BITS'(pop);

      for (int t = 0; t < TAGS; t++) begin
        if (release_valid && release_tag == TAG_BITS'(t)) begin
          released[t] <= 1'b1;
        end else if (clear_start && clear_tag == TAG_BITS'(t)) begin
          released[t] <= 1'b0;
        end
      end

      if (clear_start) begin
        clear_running <= 1'b1;
      end else if (clear_finish) begin
        clear_running <= 1'b0;
      end
      cleared <= clear_finish ? '0 : (cleared | clear_done);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      running_tag <= clear_tag;
    end
  end

  // HOLDS
  // A slot stays closed for a stream until its clear ends. Complete, scoring and clearing slots
  // have been closed by every stream, so these bits alone give the hold.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      for (int s = 0; s < STREAMS; s++) begin
        tag_blocked[s][t] = closed_next[t][s];
      end
    end
  end

  // STATUS
  logic any_closed;

  always_comb begin
    any_closed = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      if (closed[t] != '0) begin
        any_closed = 1'b1;
      end
    end
  end

  assign clearing = |fill_reset_clear;
  assign empty = ~any_closed & ingest_idle & (&fill_idle) & ~clearing;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !soft_reset) begin
      assert ($onehot0(first_close))
        else $error("event_tracker: first close of slots %b in one cycle", first_close);
      assert (COUNT_BITS'(opened - taken) <= COUNT_BITS'(TAGS))
        else $error("event_tracker: %0d events open", opened - taken);
      if (release_valid) begin
        assert (closed[release_tag] == '1 && !released[release_tag] && !(clear_running && running_tag == release_tag))
          else $error("event_tracker: release of tag %0d that is not being scored", release_tag);
      end
    end
  end
`endif

endmodule

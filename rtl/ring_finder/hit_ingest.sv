// Input registers of the four hit streams and their crossbar to the bitmap banks.
module hit_ingest
  import ring_finder_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,
  input  logic                           quiesce,
  input  logic                           clearing,

  // HIT STREAMS
  input  logic [3:0]                     hit_valid,
  input  logic [3:0][15:0]               hit_data,
  output logic [3:0]                     hit_ready,

  // TRACKER
  input  logic [3:0][TAGS-1:0]           tag_blocked,   // closed bits of the next cycle
  output logic [3:0]                     close_valid,
  output logic [3:0][TAG_BITS-1:0]       close_tag,
  output logic                           idle,

  // BANKS
  output logic [BANKS-1:0]               fill_valid,
  output logic [BANKS-1:0][15:0]         fill_word,
  input  logic [BANKS-1:0]               fill_ready
);

  localparam int STREAMS = 4;

  // INPUT REGISTERS
  logic [STREAMS-1:0]            word_valid;
  logic [STREAMS-1:0][15:0]      word;
  logic [STREAMS-1:0]            held;   // the word's slot is closed for its stream
  logic [STREAMS-1:0][BANKS-1:0] sent;   // banks that hold the marker of a last word

  logic [STREAMS-1:0]               last;
  logic [STREAMS-1:0][TAG_BITS-1:0] tag;
  logic [STREAMS-1:0][1:0]          bank;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      last[s] = word[s][15];
      tag[s] = word[s][14:10];
      bank[s] = word[s][6:5];
    end
  end

  // REQUESTS
  // A hit asks for the bank of its row. A last word asks for every bank that has not yet
  // taken its marker, and leaves once the fourth bank has it.
  logic [BANKS-1:0][STREAMS-1:0] request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (last[s]) begin
          request[b][s] = word_valid[s] & ~held[s] & ~sent[s][b];
        end else begin
          request[b][s] = word_valid[s] & ~held[s] & (bank[s] == 2'(b));
        end
      end
    end
  end

  // ROUND-ROBIN SELECT
  logic [BANKS-1:0][1:0]         priority_stream;  // first stream to ask in each bank
  logic [BANKS-1:0][1:0]         winner;
  logic [STREAMS-1:0][BANKS-1:0] granted;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      logic [1:0] candidate;

      found = 1'b0;
      winner[b] = priority_stream[b];
      for (int k = 0; k < STREAMS; k++) begin
        candidate = priority_stream[b] + 2'(k);
        if (!found && request[b][candidate]) begin
          found = 1'b1;
          winner[b] = candidate;
        end
      end

      fill_valid[b] = found;
      fill_word[b] = word[winner[b]];
      if (last[winner[b]]) begin
        fill_word[b][9:0] = 10'(winner[b]);  // marker carries its stream
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        granted[s][b] = fill_valid[b] & fill_ready[b] & (winner[b] == 2'(s));
      end
    end
  end

  // DEPARTURE
  logic               accept;
  logic [STREAMS-1:0] go;

  assign accept = enable & ~quiesce & ~clearing;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (last[s]) begin
        go[s] = &(sent[s] | granted[s]);
      end else begin
        go[s] = |granted[s];
      end
      hit_ready[s] = accept & (~word_valid[s] | go[s]);
      close_valid[s] = go[s] & last[s];
      close_tag[s] = tag[s];
    end
  end

  // OPEN EVENTS
  // A stream that has sent hits of an event it has not closed keeps a slot filling.
  logic [STREAMS-1:0] in_event;

  assign idle = ~|word_valid & ~|in_event;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      held <= '0;
      sent <= '0;
      in_event <= '0;
      priority_stream <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (hit_valid[s] && hit_ready[s]) begin
          word_valid[s] <= 1'b1;
        end else if (go[s]) begin
          word_valid[s] <= 1'b0;
        end

        // The hold is looked up a cycle ahead, so the slot table stays out of the path to the ready pins.
        if (hit_valid[s] && hit_ready[s]) begin
          held[s] <= tag_blocked[s][hit_data[s][14:10]];
        end else begin
          held[s] <= tag_blocked[s][tag[s]];
        end

        sent[s] <= go[s] ? '0 : (sent[s] | granted[s]);
        if (go[s]) begin
          in_event[s] <= ~last[s];
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (fill_valid[b] && fill_ready[b]) begin
          priority_stream[b] <= winner[b] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (hit_valid[s] && hit_ready[s]) begin
        word[s] <= hit_data[s];
      end
    end
  end

endmodule

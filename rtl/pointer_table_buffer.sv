module pointer_table_buffer
  import scheduler_pkg::*;
(
  input  logic                 clk,
  input  logic                 logic_reset,
  input  logic                 post,
  input  logic [WORD_BITS-1:0] post_word,
  input  logic [WPTR_BITS-1:0] post_wptr,
  input  logic                 invalidate,
  input  logic [WORD_BITS-1:0] invalidate_word,
  input  logic                 drain_allowed,
  input  logic [WORD_BITS-1:0] map_word,
  input  logic [WORD_BITS-1:0] access_word,
  output logic                 full,
  output logic                 map_match,
  output logic                 drain,
  output logic [WORD_BITS-1:0] drain_word,
  output logic [WPTR_BITS-1:0] drain_wptr,
  output logic                 map_hit,
  output logic [WPTR_BITS-1:0] map_hit_wptr,
  output logic                 access_hit,
  output logic [WPTR_BITS-1:0] access_hit_wptr
);

  logic [BUFFER_DEPTH-1:0]                valid;
  logic [BUFFER_DEPTH-1:0][WORD_BITS-1:0] word;
  logic [BUFFER_DEPTH-1:0][WPTR_BITS-1:0] wptr;
  logic [BUFFER_DEPTH-1:0]                kept;
  logic [BUFFER_DEPTH-1:0]                drain_select;
  logic [BUFFER_DEPTH-1:0]                remaining;
  logic [BUFFER_DEPTH-1:0]                post_match;
  logic [BUFFER_DEPTH-1:0]                free_first;
  logic [BUFFER_DEPTH-1:0]                post_select;
  logic [BUFFER_DEPTH-1:0]                post_new;
  logic [BUFFER_DEPTH-1:0][BUFFER_DEPTH-1:0] elder;
  logic [BUFFER_DEPTH-1:0]                map_entry;
  logic [BUFFER_DEPTH-1:0]                access_entry;
  logic [WPTR_BITS-1:0]                   map_entry_wptr;
  logic [WPTR_BITS-1:0]                   access_entry_wptr;

  assign full = &valid;

  // A table write replaces any older doorbell pointer of its word.
  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      kept[entry] = valid[entry] & ~(invalidate & (word[entry] == invalidate_word));
    end
  end

  // The oldest entry drains first. A younger one is then still in the buffer
  // when its map reads it, which leaves the bank free for the next drain.
  // A drain never shares its cycle with a table access to the bank, so no
  // entry is invalidated while one drains, and the drain is chosen from valid
  // to keep the access grant out of the SRAM write data.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_drain
    assign drain_select[entry] = valid[entry] & ~|(valid & elder[entry]);
  end

  assign drain = drain_allowed & |valid;

  always_comb begin
    drain_word = '0;
    drain_wptr = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      drain_word = drain_word | (drain_select[entry] ? word[entry] : '0);
      drain_wptr = drain_wptr | (drain_select[entry] ? wptr[entry] : '0);
    end
  end

  // Doorbells to one word merge, so a read never matches two entries. The
  // entry is chosen from the state at the start of the cycle, which keeps the
  // drain out of the doorbell path. A doorbell merging into an entry that
  // drains or is replaced in the same cycle keeps it valid with the newer
  // pointer.
  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      post_match[entry] = valid[entry] & (word[entry] == post_word);
    end
  end

  assign free_first = ~valid & ~BUFFER_DEPTH'(prefix_or(64'(~valid)) << 1);
  assign post_select = (|post_match) ? post_match : free_first;
  assign post_new = (post & ~|post_match) ? free_first : '0;

  // age order, elder[entry][other] is set when other was posted first
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_age
    for (genvar other = 0; other < BUFFER_DEPTH; other++) begin : g_other
      if (entry == other) begin : g_self
        assign elder[entry][other] = 1'b0;
      end else begin : g_pair
        logic first;

        always_ff @(posedge clk) begin
          if (post_new[entry]) begin
            first <= 1'b1;
          end else if (post_new[other]) begin
            first <= 1'b0;
          end
        end

        assign elder[entry][other] = first;
      end
    end
  end
  assign remaining = kept & ~(drain ? drain_select : '0);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      valid <= '0;
    end else begin
      valid <= remaining | (post ? post_select : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (post && post_select[entry]) begin
        word[entry] <= post_word;
        wptr[entry] <= post_wptr;
      end
    end
  end

  // read bypass, applied to the SRAM output one cycle later
  always_comb begin
    map_entry_wptr = '0;
    access_entry_wptr = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      map_entry[entry] = valid[entry] & (word[entry] == map_word);
      access_entry[entry] = valid[entry] & (word[entry] == access_word);
      map_entry_wptr = map_entry_wptr | (map_entry[entry] ? wptr[entry] : '0);
      access_entry_wptr = access_entry_wptr | (access_entry[entry] ? wptr[entry] : '0);
    end
  end

  assign map_match = |map_entry;

  always_ff @(posedge clk) begin
    map_hit <= map_match;
    map_hit_wptr <= map_entry_wptr;
    access_hit <= |access_entry;
    access_hit_wptr <= access_entry_wptr;
  end

endmodule

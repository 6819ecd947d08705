// Paragonite-LDC conflict scheduler

module ldc_sched
  import ldc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // pixel requests
  input  logic                               pixel_valid,
  output logic                               pixel_ready,
  input  px_t                                pixel,

  // row slot table
  input  logic [SLOTS-1:0][SEQ_W-1:0]        slot_seq,
  input  logic [SLOTS-1:0]                   slot_done,

  // bank writes
  input  logic                               write_request,
  input  logic [2:0]                         write_bank,
  input  logic [7:0]                         write_address,
  input  logic                               write_full,
  output logic                               write_grant,

  // bank commands
  output logic [BANKS-1:0]                   command_ce,
  output logic [BANKS-1:0]                   command_we,
  output logic [BANKS-1:0][7:0]              command_address,

  // fills
  output logic [5:0]                         fill_valid,
  output logic [5:0][2:0]                    fill_bank,
  output logic [5:0][ENTRY_W-1:0]            fill_index,

  // lookahead queue head
  input  logic                               output_space,
  output logic                               retire,
  output head_t                              head,

  // row keep and errors
  output logic                               keep_valid,
  output logic [SEQ_W-1:0]                   keep_seq,
  output logic                               slot_error
);

  localparam int COLOR_ROWS = 6;
  localparam int TAGS = 2 * COLOR_ROWS;
  localparam int FIFO_DEPTH = LOOKAHEAD - 1;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int COUNT_W = $clog2(LOOKAHEAD + 1);
  localparam int KEEP_DEPTH = 3;
  localparam int KEEP_W = $clog2(KEEP_DEPTH + 1);
  localparam int FILL_BOUND = 2000;

  // relation of the rows or words of two colors a < b: equal, a is b plus one, b is a plus one
  localparam int SAME = 0;
  localparam int A_NEXT = 1;
  localparam int B_NEXT = 2;

  typedef logic [ENTRY_W-1:0] index_t;

  function automatic index_t next_entry(input index_t index);
    next_entry = (index == index_t'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic index_t previous_entry(input index_t index);
    previous_entry = (index == '0) ? index_t'(ENTRIES - 1) : index - 1'b1;
  endfunction

  // entries from 'from' up to and including 'to', around the ring
  function automatic logic [ENTRY_W:0] ring_span(input index_t from, input index_t to);
    logic [ENTRY_W:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (to < from) begin
      difference = difference + (ENTRY_W + 1)'(ENTRIES);
    end
    ring_span = difference + 1'b1;
  endfunction

  // color pair p = (pair_first(p), pair_second(p))
  function automatic int pair_first(input int pair);
    pair_first = (pair == 2) ? 1 : 0;
  endfunction

  function automatic int pair_second(input int pair);
    pair_second = (pair == 0) ? 1 : 2;
  endfunction

  function automatic int pair_of(input int color_a, input int color_b);
    pair_of = color_a + color_b - 1;
  endfunction

  logic transfer;
  logic advance;
  logic stage_valid;

  // --------------------------------------------------------------------
  // Transfer cycle: slot check, tag compare and pair relations
  // --------------------------------------------------------------------

  logic [COLOR_ROWS-1:0][SEQ_W-1:0] in_seq;
  logic [2:0][6:0] in_word;
  logic [COLOR_ROWS-1:0] row_present;
  logic [2:0] slot_lost;
  logic [2:0] in_black;
  logic [2:0] in_straddle;
  logic [COLOR_ROWS-1:0] in_need;
  logic [COLOR_ROWS-1:0] in_hit;
  logic [COLOR_ROWS-1:0] in_pair_hit;
  logic [2:0][2:0] in_seq_relation;
  logic [2:0][2:0] in_word_relation;

  // stage registers read back by the tag compare
  logic [COLOR_ROWS-1:0] stage_need;
  logic [2:0] stage_straddle;
  logic [2:0][6:0] stage_word;
  logic [COLOR_ROWS-1:0][SEQ_W-1:0] stage_seq;
  logic [COLOR_ROWS-1:0][6:0] stage_last_word;

  // last allocated tag per color-row
  logic [COLOR_ROWS-1:0] last_valid;
  logic [COLOR_ROWS-1:0][SEQ_W-1:0] last_seq;
  logic [COLOR_ROWS-1:0][6:0] last_word;
  logic [COLOR_ROWS-1:0][6:0] last_first_word;
  logic [COLOR_ROWS-1:0] last_pair;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      in_seq[2*color] = pixel.y0_seq[color];
      in_seq[2*color+1] = pixel.y0_seq[color] + 1'b1;
      in_word[color] = pixel.x0[color][9:3];
    end

    // check that each fetched row is complete in its slot
    for (int row = 0; row < COLOR_ROWS; row++) begin
      row_present[row] = slot_done[in_seq[row][3:0]] && (slot_seq[in_seq[row][3:0]] == in_seq[row]);
    end

    for (int color = 0; color < 3; color++) begin
      slot_lost[color] = !pixel.black[color]
                       && !(row_present[2*color] && (!pixel.fetch_bottom[color] || row_present[2*color+1]));
      in_black[color] = pixel.black[color] || slot_lost[color];
      in_straddle[color] = !in_black[color] && pixel.fetch_right[color] && (pixel.x0[color][2:0] == 3'd7);
      in_need[2*color] = !in_black[color];
      in_need[2*color+1] = !in_black[color] && pixel.fetch_bottom[color];
    end

    // compare with the tag left by the pixel ahead, which is in the allocation stage if it uses the row
    // A frame's first pixel always misses, so that a color-row left idle for 2**16 rows can never hit a
    // stale entry whose sequence number has come round again.
    for (int row = 0; row < COLOR_ROWS; row++) begin
      logic forward;
      logic [SEQ_W-1:0] compare_seq;
      logic [6:0] compare_word;
      logic [6:0] compare_first_word;
      logic compare_pair;
      logic compare_valid;
      logic seq_equal;
      forward = stage_valid && stage_need[row];
      compare_seq = forward ? stage_seq[row] : last_seq[row];
      compare_word = forward ? stage_last_word[row] : last_word[row];
      compare_first_word = forward ? stage_word[row / 2] : last_first_word[row];
      compare_pair = forward ? stage_straddle[row / 2] : last_pair[row];
      compare_valid = (forward || last_valid[row]) && !pixel.frame_first;
      seq_equal = compare_seq == in_seq[row];
      in_hit[row] = compare_valid && seq_equal && (compare_word == in_word[row / 2]);

      // A straddle that repeats the last straddle of this color-row reuses both of its entries.
      in_pair_hit[row] = compare_valid && compare_pair && in_straddle[row / 2] && seq_equal
                       && (compare_first_word == in_word[row / 2]);
    end

    // relate rows and words of each color pair for merging
    for (int pair = 0; pair < 3; pair++) begin
      int color_a;
      int color_b;
      color_a = pair_first(pair);
      color_b = pair_second(pair);
      in_seq_relation[pair][SAME] = in_seq[2*color_a] == in_seq[2*color_b];
      in_seq_relation[pair][A_NEXT] = in_seq[2*color_a] == in_seq[2*color_b+1];
      in_seq_relation[pair][B_NEXT] = in_seq[2*color_a+1] == in_seq[2*color_b];
      in_word_relation[pair][SAME] = in_word[color_a] == in_word[color_b];
      in_word_relation[pair][A_NEXT] = in_word[color_a] == in_word[color_b] + 7'd1;
      in_word_relation[pair][B_NEXT] = in_word[color_a] + 7'd1 == in_word[color_b];
    end
  end

  // --------------------------------------------------------------------
  // Allocation stage
  // --------------------------------------------------------------------

  logic stage_clk;
  logic stage_frame_first;
  logic stage_frame_last;
  logic stage_row_last;
  logic [2:0] stage_black;
  logic [2:0] stage_fetch_right;
  logic [2:0] stage_fetch_bottom;
  logic [2:0][5:0] stage_fx;
  logic [2:0][5:0] stage_fy;
  logic [2:0][2:0] stage_x0_low;
  logic [COLOR_ROWS-1:0] stage_hit;
  logic [COLOR_ROWS-1:0] stage_pair_hit;
  logic [2:0][2:0] stage_seq_relation;
  logic [2:0][2:0] stage_word_relation;

  ldc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_frame_first <= pixel.frame_first;
    stage_frame_last <= pixel.frame_last;
    stage_row_last <= pixel.row_last;
    stage_black <= in_black;
    stage_straddle <= in_straddle;
    stage_fetch_right <= pixel.fetch_right;
    stage_fetch_bottom <= pixel.fetch_bottom;
    stage_fx <= pixel.fx;
    stage_fy <= pixel.fy;
    for (int color = 0; color < 3; color++) begin
      stage_x0_low[color] <= pixel.x0[color][2:0];
    end
    stage_word <= in_word;
    stage_need <= in_need;
    stage_hit <= in_hit;
    stage_pair_hit <= in_pair_hit;
    stage_seq <= in_seq;
    stage_seq_relation <= in_seq_relation;
    stage_word_relation <= in_word_relation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (transfer) begin
      stage_valid <= 1'b1;
    end else if (advance) begin
      stage_valid <= 1'b0;
    end
  end

  logic [2:0][6:0] stage_word_next;
  logic [TAGS-1:0] tag_miss;
  logic [TAGS-1:0][TAGS-1:0] tag_equal;
  logic [TAGS-1:0][COLOR_ROWS-1:0] read_mask;
  logic [TAGS-1:0][7:0] tag_address;
  index_t [COLOR_ROWS-1:0] last_index;
  index_t [COLOR_ROWS-1:0] release_index;
  index_t [COLOR_ROWS-1:0] first_index;
  index_t [COLOR_ROWS-1:0] second_index;
  logic [COLOR_ROWS-1:0] fits;
  logic [COUNT_W-1:0] queue_count;
  logic [KEEP_W-1:0] keep_count;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      stage_word_next[color] = stage_word[color] + 7'd1;
    end

    // tag 2*row is the first word of a color-row, tag 2*row+1 the second word of a straddle
    for (int row = 0; row < COLOR_ROWS; row++) begin
      stage_last_word[row] = stage_straddle[row / 2] ? stage_word_next[row / 2] : stage_word[row / 2];
      tag_miss[2*row] = stage_need[row] && !stage_hit[row] && !stage_pair_hit[row];
      tag_miss[2*row+1] = stage_need[row] && stage_straddle[row / 2] && !stage_pair_hit[row];
      tag_address[2*row] = {stage_seq[row][3], stage_word[row / 2]};
      tag_address[2*row+1] = {stage_seq[row][3], stage_word_next[row / 2]};
    end

    // find equal tags of different colors
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int other = 0; other < TAGS; other++) begin
        int color_t;
        int color_o;
        int row_a;
        int row_b;
        int word_a;
        int word_b;
        int pair;
        logic seq_equal;
        logic word_equal;
        color_t = tag / 4;
        color_o = other / 4;
        if (color_t == color_o) begin
          tag_equal[tag][other] = 1'b0;
        end else begin
          pair = pair_of(color_t, color_o);
          if (color_t < color_o) begin
            row_a = (tag / 2) % 2;
            word_a = tag % 2;
            row_b = (other / 2) % 2;
            word_b = other % 2;
          end else begin
            row_a = (other / 2) % 2;
            word_a = other % 2;
            row_b = (tag / 2) % 2;
            word_b = tag % 2;
          end
          if (row_a == row_b) begin
            seq_equal = stage_seq_relation[pair][SAME];
          end else if (row_a == 1) begin
            seq_equal = stage_seq_relation[pair][B_NEXT];
          end else begin
            seq_equal = stage_seq_relation[pair][A_NEXT];
          end
          if (word_a == word_b) begin
            word_equal = stage_word_relation[pair][SAME];
          end else if (word_a == 1) begin
            word_equal = stage_word_relation[pair][B_NEXT];
          end else begin
            word_equal = stage_word_relation[pair][A_NEXT];
          end
          tag_equal[tag][other] = seq_equal && word_equal;
        end
      end
    end

    // collect the color-rows that one read fills
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int row = 0; row < COLOR_ROWS; row++) begin
        if (row == tag / 2) begin
          read_mask[tag][row] = 1'b1;
        end else begin
          read_mask[tag][row] = (tag_miss[2*row] && tag_equal[tag][2*row])
                              || (tag_miss[2*row+1] && tag_equal[tag][2*row+1]);
        end
      end
    end

    // pick entries and check that they are free
    for (int row = 0; row < COLOR_ROWS; row++) begin
      logic [ENTRY_W:0] held;
      logic [ENTRY_W:0] free;
      logic [1:0] wanted;
      if (stage_pair_hit[row]) begin
        first_index[row] = previous_entry(last_index[row]);
      end else if (stage_hit[row]) begin
        first_index[row] = last_index[row];
      end else begin
        first_index[row] = next_entry(last_index[row]);
      end
      second_index[row] = next_entry(first_index[row]);
      held = last_valid[row] ? ring_span(release_index[row], last_index[row]) : '0;
      free = (ENTRY_W + 1)'(ENTRIES) - held;
      wanted = {1'b0, tag_miss[2*row]} + {1'b0, tag_miss[2*row+1]};
      fits[row] = (ENTRY_W + 1)'(wanted) <= free;
    end
  end

  assign advance = stage_valid && (&fits) && (queue_count != COUNT_W'(LOOKAHEAD));
  assign pixel_ready = (!stage_valid || advance) && (keep_count != KEEP_W'(KEEP_DEPTH));
  assign transfer = pixel_valid && pixel_ready;

  // update the last tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
      last_pair <= '0;
      for (int row = 0; row < COLOR_ROWS; row++) begin
        last_index[row] <= index_t'(ENTRIES - 1);
      end
    end else if (advance) begin
      for (int row = 0; row < COLOR_ROWS; row++) begin
        if (stage_need[row]) begin
          last_valid[row] <= 1'b1;
          last_pair[row] <= stage_straddle[row / 2];
          last_index[row] <= stage_straddle[row / 2] ? second_index[row] : first_index[row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int row = 0; row < COLOR_ROWS; row++) begin
        if (stage_need[row]) begin
          last_seq[row] <= stage_seq[row];
          last_word[row] <= stage_last_word[row];
          last_first_word[row] <= stage_word[row / 2];
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Sample entries
  // --------------------------------------------------------------------

  logic [COLOR_ROWS-1:0][ENTRIES-1:0] allocate_first;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0] allocate_second;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0][COLOR_ROWS-1:0] entry_mask;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0][2:0] entry_bank;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0][7:0] entry_address;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0] entry_unposted;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0] entry_filled;
  index_t [COLOR_ROWS-1:0] post_index;
  index_t [COLOR_ROWS-1:0] fill_pointer;
  logic [COLOR_ROWS-1:0] post_member;

  always_comb begin
    for (int row = 0; row < COLOR_ROWS; row++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        allocate_first[row][entry] = advance && tag_miss[2*row] && (first_index[row] == index_t'(entry));
        allocate_second[row][entry] = advance && tag_miss[2*row+1] && (second_index[row] == index_t'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < COLOR_ROWS; row++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate_first[row][entry]) begin
          entry_mask[row][entry] <= read_mask[2*row];
          entry_bank[row][entry] <= stage_seq[row][2:0];
          entry_address[row][entry] <= tag_address[2*row];
        end else if (allocate_second[row][entry]) begin
          entry_mask[row][entry] <= read_mask[2*row+1];
          entry_bank[row][entry] <= stage_seq[row][2:0];
          entry_address[row][entry] <= tag_address[2*row+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_unposted <= '0;
      entry_filled <= '0;
      post_index <= '0;
      fill_pointer <= '0;
    end else begin
      for (int row = 0; row < COLOR_ROWS; row++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (allocate_first[row][entry] || allocate_second[row][entry]) begin
            entry_unposted[row][entry] <= 1'b1;
            entry_filled[row][entry] <= 1'b0;
          end else begin
            if (post_member[row] && (post_index[row] == index_t'(entry))) begin
              entry_unposted[row][entry] <= 1'b0;
            end
            if (fill_valid[row] && (fill_pointer[row] == index_t'(entry))) begin
              entry_filled[row][entry] <= 1'b1;
            end
          end
        end
        if (post_member[row]) begin
          post_index[row] <= next_entry(post_index[row]);
        end
        if (fill_valid[row]) begin
          fill_pointer[row] <= next_entry(fill_pointer[row]);
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Read posting
  // --------------------------------------------------------------------

  logic [COLOR_ROWS-1:0][COLOR_ROWS-1:0] head_mask;
  logic [COLOR_ROWS-1:0][2:0] head_bank;
  logic [COLOR_ROWS-1:0][7:0] head_address;
  logic [COLOR_ROWS-1:0] head_unposted;
  logic [COLOR_ROWS-1:0] post;
  logic [COLOR_ROWS-1:0] pending;

  always_comb begin
    for (int row = 0; row < COLOR_ROWS; row++) begin
      head_mask[row] = entry_mask[row][post_index[row]];
      head_bank[row] = entry_bank[row][post_index[row]];
      head_address[row] = entry_address[row][post_index[row]];
      head_unposted[row] = entry_unposted[row][post_index[row]];
    end

    // a read posts when it heads every member's unposted entries and no member waits for a grant
    for (int leader = 0; leader < COLOR_ROWS; leader++) begin
      logic leads;
      logic joined;
      leads = head_unposted[leader] && head_mask[leader][leader];
      for (int lower = 0; lower < leader; lower++) begin
        leads = leads && !head_mask[leader][lower];
      end
      joined = 1'b1;
      for (int member = 0; member < COLOR_ROWS; member++) begin
        if (head_mask[leader][member]) begin
          joined = joined && head_unposted[member] && !pending[member]
                 && (head_mask[member] == head_mask[leader]);
        end
      end
      post[leader] = leads && joined;
    end

    for (int member = 0; member < COLOR_ROWS; member++) begin
      post_member[member] = 1'b0;
      for (int leader = 0; leader < COLOR_ROWS; leader++) begin
        post_member[member] = post_member[member] || (post[leader] && head_mask[leader][member]);
      end
    end
  end

  // --------------------------------------------------------------------
  // Grant loop: one outstanding read per leader, oldest first per bank
  // --------------------------------------------------------------------

  logic [COLOR_ROWS-1:0] read_valid;
  logic [COLOR_ROWS-1:0][2:0] read_bank;
  logic [COLOR_ROWS-1:0][7:0] read_address;
  logic [COLOR_ROWS-1:0][COLOR_ROWS-1:0] read_members;
  logic [COLOR_ROWS-1:0][COLOR_ROWS-1:0] same_bank;
  logic [COLOR_ROWS-1:0][COLOR_ROWS-1:0] older;
  logic [COLOR_ROWS-1:0] grant;
  logic [COLOR_ROWS-1:0] granted_member;
  logic [COLOR_ROWS-1:0][2:0] granted_bank;
  logic [BANKS-1:0] read_command;
  logic [BANKS-1:0][7:0] read_command_address;
  logic [BANKS-1:0] write_command;

  // older[i][j]: read i was posted before read j (stored for i < j only)
  always_comb begin
    logic read_in_write_bank;

    for (int read = 0; read < COLOR_ROWS; read++) begin
      logic write_first;
      logic beaten;
      write_first = write_request && write_full && (write_bank == read_bank[read]);
      beaten = 1'b0;
      for (int other = 0; other < COLOR_ROWS; other++) begin
        if (other != read) begin
          logic other_older;
          other_older = (other < read) ? older[other][read] : !older[read][other];
          beaten = beaten || (read_valid[other] && same_bank[read][other] && other_older);
        end
      end
      grant[read] = read_valid[read] && !write_first && !beaten;
    end

    read_in_write_bank = 1'b0;
    for (int read = 0; read < COLOR_ROWS; read++) begin
      read_in_write_bank = read_in_write_bank || (grant[read] && (read_bank[read] == write_bank));
    end
    write_grant = write_request && (write_full || !read_in_write_bank);

    for (int bank = 0; bank < BANKS; bank++) begin
      read_command[bank] = 1'b0;
      read_command_address[bank] = '0;
      for (int read = 0; read < COLOR_ROWS; read++) begin
        if (grant[read] && (read_bank[read] == 3'(bank))) begin
          read_command[bank] = 1'b1;
          read_command_address[bank] = read_command_address[bank] | read_address[read];
        end
      end
      write_command[bank] = write_grant && (write_bank == 3'(bank));
    end

    for (int member = 0; member < COLOR_ROWS; member++) begin
      granted_member[member] = 1'b0;
      granted_bank[member] = '0;
      for (int read = 0; read < COLOR_ROWS; read++) begin
        if (grant[read] && read_members[read][member]) begin
          granted_member[member] = 1'b1;
          granted_bank[member] = granted_bank[member] | read_bank[read];
        end
      end
    end
  end

  // update the outstanding reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      pending <= '0;
    end else begin
      read_valid <= (read_valid & ~grant) | post;
      pending <= (pending & ~granted_member) | post_member;
    end
  end

  always_ff @(posedge clk) begin
    logic [COLOR_ROWS-1:0][2:0] bank_next;
    for (int read = 0; read < COLOR_ROWS; read++) begin
      bank_next[read] = post[read] ? head_bank[read] : read_bank[read];
      if (post[read]) begin
        read_bank[read] <= head_bank[read];
        read_address[read] <= head_address[read];
        read_members[read] <= head_mask[read];
      end
    end
    for (int read = 0; read < COLOR_ROWS; read++) begin
      for (int other = 0; other < COLOR_ROWS; other++) begin
        same_bank[read][other] <= (read != other) && (bank_next[read] == bank_next[other]);
      end
    end

    // reads posted together are ordered by leader
    for (int read = 0; read < COLOR_ROWS; read++) begin
      for (int other = read + 1; other < COLOR_ROWS; other++) begin
        if (post[read] && post[other]) begin
          older[read][other] <= 1'b1;
        end else if (post[read]) begin
          older[read][other] <= 1'b0;
        end else if (post[other]) begin
          older[read][other] <= 1'b1;
        end
      end
      for (int other = 0; other <= read; other++) begin
        older[read][other] <= 1'b0;
      end
    end
  end

  // register the bank commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ce <= '0;
      command_we <= '0;
    end else begin
      command_ce <= read_command | write_command;
      command_we <= write_command;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      command_address[bank] <= write_command[bank] ? write_address : read_command_address[bank];
    end
  end

  // delay each grant to its fill
  logic [READ_LATENCY-1:0][COLOR_ROWS-1:0] fill_delay_valid;
  logic [READ_LATENCY-1:0][COLOR_ROWS-1:0][2:0] fill_delay_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_delay_valid <= '0;
    end else begin
      fill_delay_valid[0] <= granted_member;
      for (int step = 1; step < READ_LATENCY; step++) begin
        fill_delay_valid[step] <= fill_delay_valid[step-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_delay_bank[0] <= granted_bank;
    for (int step = 1; step < READ_LATENCY; step++) begin
      fill_delay_bank[step] <= fill_delay_bank[step-1];
    end
  end

  assign fill_valid = fill_delay_valid[READ_LATENCY-1];
  assign fill_bank = fill_delay_bank[READ_LATENCY-1];
  assign fill_index = fill_pointer;

  // --------------------------------------------------------------------
  // Lookahead queue
  // --------------------------------------------------------------------

  head_t stage_head;

  always_comb begin
    stage_head.frame_first = stage_frame_first;
    stage_head.frame_last = stage_frame_last;
    stage_head.row_last = stage_row_last;
    stage_head.black = stage_black;
    stage_head.fx = stage_fx;
    stage_head.fy = stage_fy;
    stage_head.x0_low = stage_x0_low;
    stage_head.straddle = stage_straddle;
    stage_head.fetch_right = stage_fetch_right;
    stage_head.fetch_bottom = stage_fetch_bottom;
    for (int color = 0; color < 3; color++) begin
      stage_head.top_index[color] = first_index[2*color];
      stage_head.bottom_index[color] = first_index[2*color+1];
    end
  end

  // The head pixel sits in its own register in front of a FIFO of LOOKAHEAD - 1 pixels, so that the
  // selection network reads the entries from flops and not through the queue's read multiplexer.
  head_t fifo [FIFO_DEPTH];
  logic [FIFO_W-1:0] fifo_write;
  logic [FIFO_W-1:0] fifo_read;
  logic [FIFO_COUNT_W-1:0] fifo_count;
  logic head_valid;
  logic head_load;
  logic head_from_stage;
  logic fifo_push;
  logic fifo_pop;

  assign head_load = !head_valid || retire;
  assign head_from_stage = head_load && (fifo_count == '0) && advance;
  assign fifo_push = advance && !head_from_stage;
  assign fifo_pop = head_load && (fifo_count != '0);

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_queue
    logic slot_clk;
    head_t slot_pixel;

    ldc_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && (fifo_write == FIFO_W'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pixel <= stage_head;
    end

    assign fifo[slot] = slot_pixel;
  end

  // head register
  logic head_clk;

  ldc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (fifo_pop || head_from_stage),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (fifo_count != '0) ? fifo[fifo_read] : stage_head;
  end

  // retire the head once every entry it reads has been filled
  logic [COLOR_ROWS-1:0][ENTRIES-1:0] filled_pair;
  logic [2:0] color_ready;

  always_comb begin
    for (int row = 0; row < COLOR_ROWS; row++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        filled_pair[row][entry] = entry_filled[row][entry] && entry_filled[row][next_entry(index_t'(entry))];
      end
    end
    for (int color = 0; color < 3; color++) begin
      logic top_ready;
      logic bottom_ready;
      top_ready = head.straddle[color] ? filled_pair[2*color][head.top_index[color]]
                                       : entry_filled[2*color][head.top_index[color]];
      bottom_ready = head.straddle[color] ? filled_pair[2*color+1][head.bottom_index[color]]
                                          : entry_filled[2*color+1][head.bottom_index[color]];
      color_ready[color] = head.black[color] || (top_ready && (!head.fetch_bottom[color] || bottom_ready));
    end
  end

  assign retire = head_valid && output_space && (&color_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      queue_count <= '0;
    end else begin
      if (head_load) begin
        head_valid <= (fifo_count != '0) || advance;
      end
      if (fifo_push) begin
        fifo_write <= (fifo_write == FIFO_W'(FIFO_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == FIFO_W'(FIFO_DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 1'b1;
      end
      if (advance && !retire) begin
        queue_count <= queue_count + 1'b1;
      end else if (retire && !advance) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // release entries older than the retiring pixel's own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_index <= '0;
    end else if (retire) begin
      for (int color = 0; color < 3; color++) begin
        if (!head.black[color]) begin
          release_index[2*color] <= head.top_index[color];
        end
        if (!head.black[color] && head.fetch_bottom[color]) begin
          release_index[2*color+1] <= head.bottom_index[color];
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Row keep and slot errors
  // --------------------------------------------------------------------

  // Keep values of the rows held, oldest first. A new pixel waits while three rows are held, which
  // happens only for output rows narrower than the lookahead.
  logic [KEEP_DEPTH-1:0][SEQ_W-1:0] keep_row;
  logic keep_push;
  logic keep_pop;
  logic [KEEP_W-1:0] keep_place;

  assign keep_push = transfer && pixel.row_first;
  assign keep_pop = retire && head.row_last && (keep_count != '0);
  assign keep_place = keep_pop ? keep_count - 1'b1 : keep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_count <= '0;
    end else if (keep_push && !keep_pop) begin
      keep_count <= keep_count + 1'b1;
    end else if (keep_pop && !keep_push) begin
      keep_count <= keep_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < KEEP_DEPTH; place++) begin
      if (keep_push && (keep_place == KEEP_W'(place))) begin
        keep_row[place] <= pixel.row_keep_seq;
      end else if (keep_pop && place < KEEP_DEPTH - 1) begin
        keep_row[place] <= keep_row[place+1];
      end
    end
  end

  assign keep_valid = keep_count != '0;
  assign keep_seq = keep_row[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error <= 1'b0;
    end else begin
      slot_error <= transfer && (|slot_lost);
    end
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  // Count the cycles each allocated entry waits for its fill. These counters feed only assertions,
  // so synthesis removes them.
  logic [COLOR_ROWS-1:0][ENTRIES-1:0] entry_waiting;
  logic [COLOR_ROWS-1:0][ENTRIES-1:0][10:0] entry_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
      entry_wait <= '0;
    end else begin
      for (int row = 0; row < COLOR_ROWS; row++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (allocate_first[row][entry] || allocate_second[row][entry]) begin
            entry_waiting[row][entry] <= 1'b1;
            entry_wait[row][entry] <= '0;
          end else if (fill_valid[row] && (fill_pointer[row] == index_t'(entry))) begin
            entry_waiting[row][entry] <= 1'b0;
          end else if (entry_waiting[row][entry] && (entry_wait[row][entry] != '1)) begin
            entry_wait[row][entry] <= entry_wait[row][entry] + 1'b1;
          end
        end
      end
    end
  end

  // Arm the checks once a reset has acted, because every register, the reset synchronizer's too,
  // can start with any value. Nothing but the checks reads this flag.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) checks_armed <= 1'b1;
  end

  for (genvar row = 0; row < COLOR_ROWS; row++) begin : g_row_checks
    logic [COLOR_ROWS-1:0] fills;
    assign fills = grant & {read_members[5][row], read_members[4][row], read_members[3][row],
                            read_members[2][row], read_members[1][row], read_members[0][row]};

    a_one_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (fills & (fills - 1'b1)) == '0);

    a_fill_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !fill_valid[row] || entry_waiting[row][fill_pointer[row]]);

    a_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      pending[row] == |(read_valid & {read_members[5][row], read_members[4][row], read_members[3][row],
                                      read_members[2][row], read_members[1][row], read_members[0][row]}));

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      a_fill_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        entry_wait[row][entry] < 11'(FILL_BOUND));
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_checks
    logic [COLOR_ROWS:0] commands;
    always_comb begin
      for (int read = 0; read < COLOR_ROWS; read++) begin
        commands[read] = grant[read] && (read_bank[read] == 3'(bank));
      end
      commands[COLOR_ROWS] = write_command[bank];
    end

    a_one_command: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (commands & (commands - 1'b1)) == '0);
  end

  a_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(advance && !retire && (queue_count == COUNT_W'(LOOKAHEAD))));

  a_fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(fifo_push && !fifo_pop && (fifo_count == FIFO_COUNT_W'(FIFO_DEPTH))));

  a_queue_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    queue_count == COUNT_W'(fifo_count) + COUNT_W'(head_valid));

  a_post_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (post & read_valid) == '0);

endmodule

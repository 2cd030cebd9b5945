// SRAM access and read use count

// Count what each macro does on each edge of its clock
module sram_port_count (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  longint unsigned edges;
  longint unsigned selected;
  longint unsigned reads;
  longint unsigned writes;
  longint unsigned port1_edges;
  longint unsigned port1_selected;

  initial begin
    edges = 0;
    selected = 0;
    reads = 0;
    writes = 0;
    port1_edges = 0;
    port1_selected = 0;
  end

  always @(posedge clk0) begin
    edges++;
    if (!csb0) begin
      selected++;
      if (web0) begin
        reads++;
      end else begin
        writes++;
      end
    end
  end

  always @(posedge clk1) begin
    port1_edges++;
    if (!csb1) begin
      port1_selected++;
    end
  end

  final begin
    $display("sram: port %m clk0_edges %0d selected %0d reads %0d writes %0d clk1_edges %0d clk1_selected %0d",
             edges, selected, reads, writes, port1_edges, port1_selected);
  end

endmodule

// Follow every read word from its macro into the window and the strip, and mark
// the reads whose data an engine, the blend or a later strip read takes
module sram_read_use
  import stabilizer_pkg::*;
(
  input logic                                            clk,
  input logic                                            rst_n,
  input logic [7:0]                                      field_read_enable,
  input logic [7:0]                                      field_write_enable,
  input logic [1:0]                                      strip_read_enable,
  input logic [7:0]                                      strip_read_address,
  input logic [1:0]                                      strip_write_enable,
  input logic [7:0]                                      strip_write_address,
  input logic [WINDOW_ROWS-1:0]                          staging_load,
  input logic [WINDOW_ROWS-1:0][31:0]                    staging_data,
  input logic [WINDOW_ROWS-1:0][WINDOW_SAMPLES-1:0][7:0] window,
  input logic                                            search_slot,
  input logic [CYCLE_WIDTH-1:0]                          slot_cycle,
  input logic [4:0]                                      search_x,
  input logic [4:0]                                      search_y,
  input logic                                            shift,
  input logic                                            previous_load,
  input logic [1:0]                                      previous_row,
  input logic                                            blend_pass,
  input candidate_t                                      left_vector
);

  localparam int MACROS = 10;
  localparam int MAX_READS = 1 << 17;
  localparam int NONE = -1;

  // Ways a read is used, as bits
  localparam byte SEARCH = 8'd1;
  localparam byte BLEND = 8'd2;
  localparam byte COPY = 8'd4;
  localparam byte PASS = 8'd8;

  int          read_count;
  byte         read_macro [MAX_READS];
  int          read_field [MAX_READS];
  int          read_parent [MAX_READS];
  byte         read_use [MAX_READS];
  longint      read_cycle [MAX_READS];
  logic [31:0] read_value [MAX_READS];
  int          touched_by [MAX_READS];

  int     request_stage [MACROS];
  int     macro_stage [MACROS];
  int     data_id [MACROS];
  int     staging_id [WINDOW_ROWS];
  int     column_id [WINDOW_WORDS][WINDOW_ROWS];
  int     retired_id [WINDOW_ROWS];
  int     strip_word_id [2][256];
  int     searched [$];
  int     waiting [$];
  int     block_serial;
  int     field_index;
  longint cycle;
  int     latency_errors;
  int     source_errors;
  int     data_errors;
  longint requests [MACROS];
  longint write_requests [MACROS];

  initial begin
    read_count = 0;
    block_serial = 0;
    field_index = -1;
    cycle = 0;
    latency_errors = 0;
    source_errors = 0;
    data_errors = 0;
    for (int m = 0; m < MACROS; m++) begin
      request_stage[m] = NONE;
      macro_stage[m] = NONE;
      data_id[m] = NONE;
      requests[m] = 0;
      write_requests[m] = 0;
    end
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      staging_id[r] = NONE;
      retired_id[r] = NONE;
      for (int p = 0; p < WINDOW_WORDS; p++) begin
        column_id[p][r] = NONE;
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        strip_word_id[s][a] = NONE;
      end
    end
  end

  // Mark a read as used, and the field read that its strip word was copied from
  function automatic void mark(int id, byte how);
    int parent;
    if (id == NONE) begin
      return;
    end
    read_use[id] |= how;
    parent = read_parent[id];
    if (parent != NONE) begin
      read_use[parent] |= (how == PASS) ? PASS : COPY;
    end
  endfunction

  // Note a word that the block in search reads, once a block
  function automatic void touch(int id, logic [31:0] seen);
    if (id == NONE) begin
      return;
    end
    if (seen != read_value[id]) begin
      data_errors++;
    end
    if (touched_by[id] != block_serial) begin
      touched_by[id] = block_serial;
      searched.push_back(id);
    end
  endfunction

  function automatic logic [31:0] window_word(int row, int position);
    return {window[row][4 * position + 3], window[row][4 * position + 2],
            window[row][4 * position + 1], window[row][4 * position]};
  endfunction

  function automatic bit candidate_allowed(int row, int column);
    return !(search_x == 5'd0 && column < 8)
        && !(search_x == 5'd1 && column < 4)
        && !(search_x == 5'(FIELD_BLOCKS_X - 1) && column > 8)
        && !(search_x == 5'(FIELD_BLOCKS_X - 2) && column > 12)
        && !(search_y == 5'd0 && row < 4)
        && !(search_y == 5'(FIELD_BLOCKS_Y - 1) && row > 4);
  endfunction

  // Follow the data on every edge, in the order the registers take it
  always @(posedge clk) begin
    int          fetch_column;
    int          fetch_row;
    int          source;
    int          id;
    int          row;
    int          sample;
    int          new_request [MACROS];
    logic [31:0] seen;

    fetch_column = int'(search_x) >= FIELD_BLOCKS_X - 3 ? int'(search_x) - (FIELD_BLOCKS_X - 3) : int'(search_x) + 3;
    if (int'(search_x) < FIELD_BLOCKS_X - 3) begin
      fetch_row = int'(search_y);
    end else if (int'(search_y) == FIELD_BLOCKS_Y - 1) begin
      fetch_row = 0;
    end else begin
      fetch_row = int'(search_y) + 1;
    end

    // Count the fields by their first block
    if (rst_n && search_slot && slot_cycle == '0 && search_x == 5'd0 && search_y == 5'd0) begin
      field_index++;
    end

    // Take the words each engine selects in this search cycle
    if (search_slot) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (int'(slot_cycle) < SLOT_CYCLES && candidate_exists(int'(slot_cycle), e)) begin
          int reference_row;
          int reference_column;
          reference_row = candidate_row(int'(slot_cycle), e);
          reference_column = candidate_column(int'(slot_cycle), e);
          if (candidate_allowed(reference_row, reference_column)) begin
            for (int r = reference_row; r < reference_row + 4; r++) begin
              for (int p = reference_column / 4; p <= (reference_column + 3) / 4; p++) begin
                touch(column_id[p][r], window_word(r, p));
              end
            end
          end
        end
      end
    end

    // Take the samples of the compensated row for the blend
    // The block searched before is settled at its first row, once its pass-through flag is known.
    if (previous_load) begin
      if (previous_row == 2'd0) begin
        foreach (waiting[k]) begin
          mark(waiting[k], blend_pass ? PASS : SEARCH);
        end
        waiting.delete();
      end
      row = int'(left_vector.row) + int'(previous_row);
      for (int k = 0; k < 4; k++) begin
        sample = int'(left_vector.column) + k;
        if (sample < 4) begin
          id = retired_id[row];
        end else begin
          id = column_id[sample / 4 - 1][row];
          if (id != NONE && window[row][sample - 4] != read_value[id][8 * (sample % 4) +: 8]) begin
            data_errors++;
          end
        end
        mark(id, blend_pass ? PASS : BLEND);
      end
    end

    // Shift the window at the end of the search slot
    if (shift) begin
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        retired_id[r] = column_id[0][r];
        for (int p = 0; p < WINDOW_WORDS - 1; p++) begin
          column_id[p][r] = column_id[p + 1][r];
        end
        column_id[WINDOW_WORDS - 1][r] = staging_id[r];
      end
      waiting = searched;
      searched.delete();
      block_serial++;
    end

    // Load the staging column from the read-data flops
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      if (staging_load[i]) begin
        if (i < 4) begin
          source = fetch_row % 2 == 1 ? 8 : 9;
        end else begin
          source = 2 * (i % 4) + fetch_column % 2;
        end
        id = data_id[source];
        if (id == NONE || read_macro[id] != source) begin
          source_errors++;
        end else if (read_cycle[id] != cycle - READ_LATENCY) begin
          latency_errors++;
        end
        staging_id[i] = id;
        if (id != NONE) begin
          read_value[id] = staging_data[i];
        end
      end
    end

    // Copy the fetched rows into the strip
    for (int s = 0; s < 2; s++) begin
      if (rst_n && strip_write_enable[s]) begin
        row = int'(slot_cycle) - STRIP_WRITE_CYCLE;
        strip_word_id[s][strip_write_address] = staging_id[4 + row];
        write_requests[8 + s]++;
      end
    end

    // Issue the reads
    for (int m = 0; m < MACROS; m++) begin
      new_request[m] = NONE;
    end
    if (rst_n) begin
      for (int m = 0; m < 8; m++) begin
        if (field_read_enable[m]) begin
          new_request[m] = read_count;
          read_macro[read_count] = 8'(m);
          read_parent[read_count] = NONE;
          read_count++;
        end
        if (field_write_enable[m]) begin
          write_requests[m]++;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (strip_read_enable[s]) begin
          new_request[8 + s] = read_count;
          read_macro[read_count] = 8'(8 + s);
          read_parent[read_count] = strip_word_id[s][strip_read_address];
          read_count++;
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      id = new_request[m];
      if (id != NONE) begin
        read_field[id] = field_index;
        read_use[id] = 8'd0;
        read_cycle[id] = cycle;
        touched_by[id] = -1;
        requests[m]++;
      end
    end

    // Move the reads through the wrappers' port registers and the macros
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n) begin
        request_stage[m] = NONE;
        macro_stage[m] = NONE;
      end else begin
        if (macro_stage[m] != NONE) begin
          data_id[m] = macro_stage[m];
        end
        macro_stage[m] = request_stage[m];
        request_stage[m] = new_request[m];
      end
    end

    cycle++;
  end

  // Report each macro's reads by their use
  final begin
    string name;
    longint total;
    longint used;
    longint by_search;
    longint by_blend;
    longint by_copy_only;
    longint pass_only;
    longint untouched;
    for (int m = 0; m < MACROS; m++) begin
      name = m < 8 ? $sformatf("u_field%0d", m) : $sformatf("u_strip%0d", m - 8);
      total = 0;
      used = 0;
      by_search = 0;
      by_blend = 0;
      by_copy_only = 0;
      pass_only = 0;
      untouched = 0;
      for (int id = 0; id < read_count; id++) begin
        if (read_macro[id] != m) begin
          continue;
        end
        total++;
        if ((read_use[id] & (SEARCH | BLEND | COPY)) != 0) begin
          used++;
          by_search += (read_use[id] & SEARCH) != 0;
          by_blend += (read_use[id] & BLEND) != 0;
          by_copy_only += (read_use[id] & (SEARCH | BLEND)) == 0;
        end else if ((read_use[id] & PASS) != 0) begin
          pass_only++;
        end else begin
          untouched++;
        end
      end
      $display("sram: use %s reads %0d writes %0d used %0d search %0d blend %0d copy_only %0d unused_pass %0d unused_untouched %0d",
               name, requests[m], write_requests[m], used, by_search, by_blend, by_copy_only, pass_only, untouched);
    end
    for (int f = -1; f <= field_index; f++) begin
      longint issued;
      longint unused;
      issued = 0;
      unused = 0;
      for (int id = 0; id < read_count; id++) begin
        if (read_field[id] == f) begin
          issued++;
          unused += (read_use[id] & (SEARCH | BLEND | COPY)) == 0;
        end
      end
      if (issued != 0) begin
        $display("sram: field %0d reads %0d unused %0d", f, issued, unused);
      end
    end
    $display("sram: check reads %0d, source errors %0d, latency errors %0d, data mismatches %0d",
             read_count, source_errors, latency_errors, data_errors);
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port_count u_port_count (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind stabilizer sram_read_use u_read_use (
  .clk                 (clk),
  .rst_n               (core_rst_n),
  .field_read_enable   (field_read_enable),
  .field_write_enable  (field_write_enable),
  .strip_read_enable   (strip_read_enable),
  .strip_read_address  (strip_read_address),
  .strip_write_enable  (strip_write_enable),
  .strip_write_address (strip_write_address),
  .staging_load        (staging_load),
  .staging_data        (staging_data),
  .window              (window),
  .search_slot         (search_slot),
  .slot_cycle          (slot_cycle),
  .search_x            (search_x),
  .search_y            (search_y),
  .shift               (shift),
  .previous_load       (previous_load),
  .previous_row        (previous_row),
  .blend_pass          (blend_pass),
  .left_vector         (left_vector)
);

module rsc_sequencer (
    input clock,
    input port_reset,
    input logic_reset,
    input desc_valid,
    output desc_ready,
    input [28:0] desc_data,
    input symbol_start,
    input start_bank,
    input [5:0] start_symbol,
    input symbol_stored,
    input stored_bank,
    input framing_error,
    output [1:0] bank_free,
    input core_access,
    input core_write,
    input [15:0] core_address,
    input [31:0] core_write_data,
    output core_done,
    output [31:0] core_read_data,
    output [8:0] cell_id,
    output [4:0] delta_ss,
    output group_hop_en,
    output seq_hop_en,
    output setup_start,
    output [5:0] setup_symbol,
    output [7:0] setup_valid,
    output [8*29-1:0] setup_desc,
    input setup_busy,
    output params_swap,
    input overlap,
    output pass_start,
    output pass_recon,
    input pass_done,
    output read_start,
    output read_bank,
    output [2:0] read_antenna,
    output window_start,
    output [2:0] window_antenna,
    output profile_set,
    output [8*4-1:0] slot_entry,
    output [31:0] threshold,
    input window_done,
    output profile_read,
    output [7:0] profile_address,
    output [2:0] profile_tap,
    input profile_read_done,
    input [31:0] profile_read_data,
    output symbol_begin,
    output [5:0] symbol_id
);

// The identity reads 0x525343 and the revision: the block's name in ASCII and a revision that metal alone can change.
localparam [23:0] IDENTITY = 24'h525343;
localparam [7:0] REVISION = 8'h02;

localparam [2:0] SETUP_IDLE = 3'd0;
localparam [2:0] SETUP_COMPACT = 3'd1;
localparam [2:0] SETUP_FINISH = 3'd2;
localparam [2:0] SETUP_START = 3'd3;
localparam [2:0] SETUP_WAIT = 3'd4;
localparam [2:0] SETUP_READY = 3'd5;

localparam [2:0] PROCESS_IDLE = 3'd0;
localparam [2:0] PROCESS_SWAP = 3'd1;
localparam [2:0] PROCESS_ESTIMATE = 3'd2;
localparam [2:0] PROCESS_WINDOW = 3'd3;
localparam [2:0] PROCESS_RECONSTRUCT = 3'd4;

integer i;
integer b;
integer u;

function [4:0] count_ones;
    input [15:0] bits;
    integer n;
    begin
        count_ones = 5'd0;
        for (n = 0; n < 16; n = n + 1)
            count_ones = count_ones + {4'd0, bits[n]};
    end
endfunction

// registers
reg group_hop;
reg sequence_hop;
reg [8:0] cell_number;
reg [4:0] cell_delta;
reg [31:0] noise_threshold;
reg [4:0] status;
reg [31:0] symbol_count;
reg symbol_low_full;

// user table
reg [15:0] entry_valid;
reg [15:0] entry_bound;
reg [15:0] entry_bank;
reg [16*29-1:0] entry_word;
reg key_known;
reg [5:0] last_key;
reg bind_pending;
reg [5:0] bind_key;
reg bind_bank;

// descriptor pipeline
reg offered;
reg ready;
reg ready_seen;
reg [28:0] offered_word;
reg matched_valid;
reg [28:0] matched_word;
reg [15:0] matched_entries;
reg matched_same_key;
reg [5:0] matched_judge;
reg [6:0] matched_judge_high;
reg [5:0] matched_judge_low;
reg matched_judge_wraps;
reg matched_judge_known;
reg judged_valid;
reg [28:0] judged_word;
reg judged_invalid;
reg judged_future;
reg judged_crowded;
reg judged_seventh;
reg judged_sixth;
reg judged_early_extra;
reg judged_same_key;
reg [15:0] stored_last;
reg flushed_last;

// banks
reg [1:0] bank_live;
reg [1:0] bank_stored;
reg [1:0] bank_taken;
reg [11:0] bank_symbol;
reg [31:0] bank_cell;

// setup
reg [2:0] setup_state;
reg setup_owner;
reg compact_owner;
reg owner_stored;
reg [3:0] compact_index;
reg [3:0] compact_count;
reg compact_take;
reg [3:0] compact_entry;
reg [22:0] compact_fields;
reg setup_pulse;
reg [7:0] setup_slots;
reg [8*23-1:0] setup_fields;
reg [8*4-1:0] setup_entries;

// processing
reg [2:0] process_state;
reg active_bank;
reg [2:0] antenna;
reg [8*4-1:0] active_entries;
reg swap_pulse;
reg pass_pulse;
reg recon;
reg read_pulse;
reg window_pulse;

// register access
reg done;
reg read_pending;
reg entry_pending;
reg [7:0] read_select;
reg [31:0] read_value;
reg profile_busy;
reg profile_filled;
reg [7:0] profile_word;
reg [2:0] profile_column;

// register writes
wire write_access = core_access & core_write;
wire write_control = write_access & (core_address == 16'h0001);
wire write_cell = write_access & (core_address == 16'h0002);
wire write_threshold = write_access & (core_address == 16'h0003);
wire write_status = write_access & (core_address == 16'h0004);
wire flush = write_control & core_write_data[8];

// entry keys, 2 ns + kind
wire [16*6-1:0] entry_key;

genvar e;
generate
    for (e = 0; e < 16; e = e + 1) begin : gen_key
        assign entry_key[6*e +: 6] = {entry_word[29*e +: 5], entry_word[29*e+5]};
    end
endgenerate

// judging key, which a first beat of the same cycle replaces
wire [5:0] offered_key = {offered_word[4:0], offered_word[5]};
wire [5:0] start_key = {start_symbol[4:0], start_symbol[5]};
wire [5:0] judge_key = symbol_start ? start_key : last_key;
wire judge_known = symbol_start | key_known;

// descriptor fields, checked in the match stage
wire [4:0] matched_slot = matched_word[4:0];
wire matched_kind = matched_word[5];
wire [6:0] matched_size = matched_word[12:6];
wire [6:0] matched_first = matched_word[19:13];
wire [3:0] matched_shift = matched_word[24:21];
wire [3:0] matched_span = matched_word[28:25];
wire [7:0] dmrs_end = {1'b0, matched_first} + {1'b0, matched_size};
wire [8:0] srs_end = {2'b00, matched_first} + {matched_size, 2'b00};
wire size_bad = (matched_size == 7'd0) | (matched_kind ? (matched_size > 7'd24) : (matched_size > 7'd100));
wire span_bad = (matched_span == 4'd0) | (matched_kind ? (matched_span > 4'd8) : (matched_span > 4'd12));
wire shift_bad = matched_kind ? (matched_shift > 4'd7) : (matched_shift > 4'd11);
wire end_bad = matched_kind ? (srs_end > 9'd100) : (dmrs_end > 8'd100);
wire matched_invalid = (matched_slot > 5'd19) | size_bad | span_bad | shift_bad | end_bad;

// A key is for a future symbol when it lies 1 to 20 ahead of the judging key, modulo 40.
wire [5:0] matched_key = {matched_word[4:0], matched_word[5]};
wire ahead_direct = (matched_key > matched_judge) & ({1'b0, matched_key} <= matched_judge_high);
wire ahead_wrapped = (matched_key < matched_judge) & matched_judge_wraps & (matched_key <= matched_judge_low);
wire matched_future = ~matched_judge_known | ahead_direct | ahead_wrapped;

// A descriptor is matched against the table in the cycle after the port takes it, counted in the next cycle and
// stored in the one after that.  Each stage corrects for the table changes at the edge before it.
wire offered_valid = offered & ready_seen;
wire [5:0] judged_key = {judged_word[4:0], judged_word[5]};
wire [15:0] offered_match;
wire [15:0] start_match;

generate
    for (e = 0; e < 16; e = e + 1) begin : gen_match
        assign offered_match[e] = entry_valid[e] & ~entry_bound[e] & (entry_key[6*e +: 6] == offered_key);
        assign start_match[e] = entry_valid[e] & ~entry_bound[e] & (entry_key[6*e +: 6] == bind_key);
    end
endgenerate

// unbound entries of the matched key, less those flushed since the match
wire [15:0] matched_unbound = matched_entries & entry_valid & ~entry_bound;
wire [4:0] matched_count = count_ones(matched_unbound);
wire matched_extra = matched_same_key & (stored_last != 16'd0);

// An entry of the same key stored at either edge after the match adds one to the count.  A flush at the last edge
// leaves only that entry, and a flush at this edge goes before the descriptor that it keeps.
wire judged_extra = (stored_last != 16'd0) & judged_same_key;
wire judged_one_more = judged_seventh & (judged_early_extra | judged_extra);
wire judged_two_more = judged_sixth & judged_early_extra & judged_extra;
wire judged_toomany = ~flush & ~flushed_last & (judged_crowded | judged_one_more | judged_two_more);
wire judged_accepted = judged_valid & ~judged_invalid & judged_future;
wire store = judged_accepted & ~judged_toomany;

// lowest free entry
// The descriptor bits go to the lowest free entry whether the descriptor is kept or not, since a free entry's bits
// are never read.  Only the valid bit waits for the verdict.
wire [15:0] entry_free = ~entry_valid;
wire [15:0] lowest_free;

assign lowest_free[0] = entry_free[0];

generate
    for (e = 1; e < 16; e = e + 1) begin : gen_lowest
        assign lowest_free[e] = entry_free[e] & ~(|entry_free[e-1:0]);
    end
endgenerate

wire [15:0] word_entry = judged_valid ? lowest_free : 16'd0;
wire [15:0] write_entry = store ? lowest_free : 16'd0;

// binding
// Entries are bound one edge after the first beat is reported.  The descriptor stored at that edge was taken before
// the first beat and binds with them, and every later one is judged against the new key.
wire judged_binds = bind_pending & (judged_key == bind_key);
wire [15:0] bind_existing = bind_pending ? start_match : 16'd0;
wire [15:0] bind_written = judged_binds ? write_entry : 16'd0;
wire [15:0] bank_entry = bind_existing | (judged_binds ? word_entry : 16'd0);

// release at the end of a symbol, flush of unbound entries
wire symbol_end = (process_state == PROCESS_RECONSTRUCT) & pass_done & (antenna == 3'd7);
wire [15:0] release_entry = symbol_end ? (entry_valid & entry_bound & (active_bank ? entry_bank : ~entry_bank)) : 16'd0;
wire [15:0] flush_entry = flush ? (entry_valid & ~entry_bound & ~bind_existing) : 16'd0;

// descriptor ready
// Entries in use count the descriptors still in the pipeline and the one that the port takes at this edge.
wire [4:0] entries_used = count_ones(entry_valid);
wire [1:0] pipeline_used = {1'b0, judged_accepted} + {1'b0, matched_valid} + {1'b0, offered_valid};
wire [5:0] entries_pending = {1'b0, entries_used} + {4'd0, pipeline_used};
wire room_after_take = entries_pending <= 6'd14;
wire room = entries_pending <= 6'd15;

always @(posedge clock) begin
    if (port_reset)
        ready <= 1'b0;
    else if (desc_valid & ready)
        ready <= room_after_take;
    else
        ready <= room;
end

// descriptor capture
always @(posedge clock) begin
    offered_word <= desc_data;
end

always @(posedge clock) begin
    if (port_reset) begin
        offered <= 1'b0;
        ready_seen <= 1'b0;
    end else begin
        offered <= desc_valid;
        ready_seen <= ready;
    end
end

// descriptor match, count and verdict
always @(posedge clock) begin
    if (logic_reset) begin
        matched_valid <= 1'b0;
        judged_valid <= 1'b0;
    end else begin
        matched_valid <= offered_valid;
        judged_valid <= matched_valid;
    end
end

always @(posedge clock) begin
    matched_word <= offered_word;
    matched_entries <= offered_match;
    matched_judge <= judge_key;
    matched_judge_high <= {1'b0, judge_key} + 7'd20;
    matched_judge_low <= judge_key - 6'd20;
    matched_judge_wraps <= judge_key >= 6'd20;
    matched_judge_known <= judge_known;
    matched_same_key <= offered_key == judged_key;
    judged_word <= matched_word;
    judged_invalid <= matched_invalid;
    judged_future <= matched_future;
    judged_crowded <= matched_count >= 5'd8;
    judged_seventh <= matched_count == 5'd7;
    judged_sixth <= matched_count == 5'd6;
    judged_early_extra <= matched_extra;
    judged_same_key <= matched_key == judged_key;
end

always @(posedge clock) begin
    if (logic_reset) begin
        stored_last <= 16'd0;
        flushed_last <= 1'b0;
    end else begin
        stored_last <= write_entry;
        flushed_last <= flush;
    end
end

always @(posedge clock) begin
    if (logic_reset) begin
        key_known <= 1'b0;
        last_key <= 6'd0;
    end else if (symbol_start) begin
        key_known <= 1'b1;
        last_key <= start_key;
    end
end

always @(posedge clock) begin
    if (logic_reset)
        bind_pending <= 1'b0;
    else
        bind_pending <= symbol_start;
end

always @(posedge clock) begin
    if (symbol_start) begin
        bind_key <= start_key;
        bind_bank <= start_bank;
    end
end

// user table
always @(posedge clock) begin
    if (logic_reset) begin
        entry_valid <= 16'd0;
        entry_bound <= 16'd0;
    end else begin
        entry_valid <= write_entry | (entry_valid & ~release_entry & ~flush_entry);
        entry_bound <= bind_existing | bind_written | (entry_bound & ~release_entry);
    end
end

always @(posedge clock) begin
    for (i = 0; i < 16; i = i + 1) begin
        if (word_entry[i])
            entry_word[29*i +: 29] <= judged_word;
        if (bank_entry[i])
            entry_bank[i] <= bind_bank;
    end
end

// banks
wire [1:0] setup_waiting = bank_live & ~bank_taken;
wire setup_candidate = setup_waiting != 2'b00;
wire setup_next = ~setup_waiting[0];
wire [1:0] start_select = symbol_start ? {start_bank, ~start_bank} : 2'b00;
wire [1:0] end_select = symbol_end ? {active_bank, ~active_bank} : 2'b00;
wire [1:0] stored_select = symbol_stored ? {stored_bank, ~stored_bank} : 2'b00;
wire [1:0] take_select = ((setup_state == SETUP_IDLE) & setup_candidate) ? {setup_next, ~setup_next} : 2'b00;

always @(posedge clock) begin
    if (logic_reset) begin
        bank_live <= 2'b00;
        bank_stored <= 2'b00;
        bank_taken <= 2'b00;
    end else begin
        bank_live <= (bank_live & ~end_select) | start_select;
        bank_stored <= (bank_stored | stored_select) & ~start_select;
        bank_taken <= (bank_taken | take_select) & ~start_select;
    end
end

// cell settings are sampled when the set of users closes
always @(posedge clock) begin
    for (b = 0; b < 2; b = b + 1) begin
        if (start_select[b]) begin
            bank_symbol[6*b +: 6] <= start_symbol;
            bank_cell[16*b +: 16] <= {sequence_hop, group_hop, cell_delta, cell_number};
        end
    end
end

// setup of the next symbol, one at a time, since the regenerator has one setup bank
// The bound entries of the symbol are read in entry order and packed into user slots one cycle later.  A register
// read of an entry borrows the table read port for one cycle and holds the compaction.
wire entry_read = entry_pending;
wire [3:0] table_index = entry_read ? core_address[3:0] : compact_index;
wire [28:0] table_word = entry_word[29*table_index +: 29];
// The owner bank is held twice, so that the compaction and the regenerator's inputs each load one flop.
wire [15:0] owner_entry = entry_valid & entry_bound & (compact_owner ? entry_bank : ~entry_bank);
wire compact_read = (setup_state == SETUP_COMPACT) & ~entry_read;
wire [7:0] compact_slot = compact_take ? (8'd1 << compact_count[2:0]) : 8'd0;
wire [5:0] owner_symbol = setup_owner ? bank_symbol[11:6] : bank_symbol[5:0];
wire [15:0] owner_cell = setup_owner ? bank_cell[31:16] : bank_cell[15:0];
wire start_processing = (process_state == PROCESS_IDLE) & (setup_state == SETUP_READY) & owner_stored;

always @(posedge clock) begin
    if (logic_reset) begin
        setup_state <= SETUP_IDLE;
        setup_pulse <= 1'b0;
        setup_owner <= 1'b0;
        compact_owner <= 1'b0;
        compact_index <= 4'd0;
    end else begin
        setup_pulse <= 1'b0;
        case (setup_state)
            SETUP_IDLE: begin
                if (setup_candidate) begin
                    setup_owner <= setup_next;
                    compact_owner <= setup_next;
                    compact_index <= 4'd0;
                    setup_state <= SETUP_COMPACT;
                end
            end
            SETUP_COMPACT: begin
                if (compact_read)
                    compact_index <= compact_index + 4'd1;
                if (compact_read & (compact_index == 4'd15))
                    setup_state <= SETUP_FINISH;
            end
            SETUP_FINISH: begin
                setup_pulse <= 1'b1;
                setup_state <= SETUP_START;
            end
            SETUP_START: begin
                setup_state <= SETUP_WAIT;
            end
            SETUP_WAIT: begin
                if (~setup_busy)
                    setup_state <= SETUP_READY;
            end
            default: begin
                if (start_processing)
                    setup_state <= SETUP_IDLE;
            end
        endcase
    end
end

always @(posedge clock) begin
    if (logic_reset)
        owner_stored <= 1'b0;
    else
        owner_stored <= setup_owner ? bank_stored[1] : bank_stored[0];
end

always @(posedge clock) begin
    if (logic_reset)
        compact_take <= 1'b0;
    else
        compact_take <= compact_read & owner_entry[compact_index];
end

always @(posedge clock) begin
    if (compact_read) begin
        compact_entry <= compact_index;
        compact_fields <= table_word[28:6];
    end
end

always @(posedge clock) begin
    if (logic_reset) begin
        compact_count <= 4'd0;
        setup_slots <= 8'd0;
    end else if ((setup_state == SETUP_IDLE) & setup_candidate) begin
        compact_count <= 4'd0;
        setup_slots <= 8'd0;
    end else if (compact_take) begin
        compact_count <= compact_count + 4'd1;
        setup_slots <= setup_slots | compact_slot;
    end
end

always @(posedge clock) begin
    for (u = 0; u < 8; u = u + 1) begin
        if (compact_slot[u]) begin
            setup_fields[23*u +: 23] <= compact_fields;
            setup_entries[4*u +: 4] <= compact_entry;
        end
    end
end

// Every user of a symbol has the symbol's slot and kind, so only bits 28:6 are kept for each user.
generate
    for (e = 0; e < 8; e = e + 1) begin : gen_setup
        assign setup_desc[29*e +: 29] = {setup_fields[23*e +: 23], owner_symbol};
    end
endgenerate

// symbol processing, antenna by antenna
always @(posedge clock) begin
    if (logic_reset) begin
        process_state <= PROCESS_IDLE;
        active_bank <= 1'b0;
        antenna <= 3'd0;
        swap_pulse <= 1'b0;
        pass_pulse <= 1'b0;
        recon <= 1'b0;
        read_pulse <= 1'b0;
        window_pulse <= 1'b0;
    end else begin
        swap_pulse <= 1'b0;
        pass_pulse <= 1'b0;
        read_pulse <= 1'b0;
        window_pulse <= 1'b0;
        case (process_state)
            PROCESS_IDLE: begin
                if (start_processing) begin
                    swap_pulse <= 1'b1;
                    active_bank <= setup_owner;
                    antenna <= 3'd0;
                    process_state <= PROCESS_SWAP;
                end
            end
            PROCESS_SWAP: begin
                pass_pulse <= 1'b1;
                recon <= 1'b0;
                read_pulse <= 1'b1;
                process_state <= PROCESS_ESTIMATE;
            end
            PROCESS_ESTIMATE: begin
                if (pass_done) begin
                    window_pulse <= 1'b1;
                    process_state <= PROCESS_WINDOW;
                end
            end
            PROCESS_WINDOW: begin
                if (window_done) begin
                    pass_pulse <= 1'b1;
                    recon <= 1'b1;
                    read_pulse <= 1'b1;
                    process_state <= PROCESS_RECONSTRUCT;
                end
            end
            default: begin
                if (pass_done) begin
                    if (antenna == 3'd7) begin
                        process_state <= PROCESS_IDLE;
                    end else begin
                        antenna <= antenna + 3'd1;
                        pass_pulse <= 1'b1;
                        recon <= 1'b0;
                        read_pulse <= 1'b1;
                        process_state <= PROCESS_ESTIMATE;
                    end
                end
            end
        endcase
    end
end

always @(posedge clock) begin
    if (process_state == PROCESS_SWAP)
        active_entries <= setup_entries;
end

// registers
always @(posedge clock) begin
    if (logic_reset) begin
        group_hop <= 1'b0;
        sequence_hop <= 1'b0;
        cell_number <= 9'd0;
        cell_delta <= 5'd0;
        noise_threshold <= 32'd0;
    end else begin
        if (write_control) begin
            group_hop <= core_write_data[0];
            sequence_hop <= core_write_data[1];
        end
        if (write_cell) begin
            cell_number <= core_write_data[8:0];
            cell_delta <= core_write_data[20:16];
        end
        if (write_threshold)
            noise_threshold <= core_write_data;
    end
end

// status flags: late, invalid, toomany, overlap, framing
wire status_late = judged_valid & ~judged_invalid & ~judged_future;
wire status_invalid = judged_valid & judged_invalid;
wire status_toomany = judged_accepted & judged_toomany;
wire [4:0] status_set = {framing_error, symbol_end & overlap, status_toomany, status_invalid, status_late};
wire [4:0] status_clear = write_status ? core_write_data[4:0] : 5'd0;

always @(posedge clock) begin
    if (logic_reset)
        status <= 5'd0;
    else
        status <= (status & ~status_clear) | status_set;
end

// The carry into the upper half is registered, which is safe because symbols end thousands of cycles apart.
always @(posedge clock) begin
    if (logic_reset)
        symbol_low_full <= 1'b0;
    else
        symbol_low_full <= &symbol_count[15:0];
end

always @(posedge clock) begin
    if (logic_reset)
        symbol_count <= 32'd0;
    else if (symbol_end)
        symbol_count <= {symbol_count[31:16] + {15'd0, symbol_low_full}, symbol_count[15:0] + 16'd1};
end

// register reads
// The address is decoded in the cycle of the access and the value is taken in the next one.
// Until the first symbol after the logic reset has ended, a PROFILE read is served as a read of an unlisted address,
// which returns 0, so that a host never takes the macro's contents from before the reset for taps.
always @(posedge clock) begin
    if (logic_reset)
        profile_filled <= 1'b0;
    else if (symbol_end)
        profile_filled <= 1'b1;
end

wire profile_hit = core_address[15:10] == 6'b000100;
wire profile_access = profile_hit & profile_filled;
wire read_access = core_access & ~core_write & ~profile_access;
wire profile_access_start = core_access & ~core_write & profile_access;
wire [7:0] read_decode = {core_address[15:4] == 12'h001,
                          core_address == 16'h0006,
                          core_address == 16'h0005,
                          core_address == 16'h0004,
                          core_address == 16'h0003,
                          core_address == 16'h0002,
                          core_address == 16'h0001,
                          core_address == 16'h0000};
wire [31:0] entry_value = entry_valid[table_index] ? {3'b100, table_word} : 32'd0;
wire [7:0] revision;

rsc_revision #(
    .REVISION(REVISION)
) u_revision (
    .revision(revision)
);

wire [31:0] register_value = ({32{read_select[0]}} & {IDENTITY, revision})
                           | ({32{read_select[1]}} & {30'd0, sequence_hop, group_hop})
                           | ({32{read_select[2]}} & {11'd0, cell_delta, 7'd0, cell_number})
                           | ({32{read_select[3]}} & noise_threshold)
                           | ({32{read_select[4]}} & {27'd0, status})
                           | ({32{read_select[5]}} & symbol_count)
                           | ({32{read_select[6]}} & {entry_bound, entry_valid})
                           | ({32{read_select[7]}} & entry_value);

always @(posedge clock) begin
    if (logic_reset) begin
        read_pending <= 1'b0;
        entry_pending <= 1'b0;
    end else begin
        read_pending <= read_access;
        entry_pending <= read_access & read_decode[7];
    end
end

always @(posedge clock) begin
    if (read_access)
        read_select <= read_decode;
end

// A profile tap is read from the set of the last completed symbol, which the windowing may delay.
always @(posedge clock) begin
    if (logic_reset) begin
        done <= 1'b0;
        profile_busy <= 1'b0;
    end else begin
        done <= (core_access & core_write) | read_pending | (profile_busy & profile_read_done);
        if (profile_access_start)
            profile_busy <= 1'b1;
        else if (profile_read_done)
            profile_busy <= 1'b0;
    end
end

always @(posedge clock) begin
    if (profile_access_start) begin
        profile_word <= {~symbol_count[0], core_address[9:3]};
        profile_column <= core_address[2:0];
    end
end

always @(posedge clock) begin
    if (logic_reset)
        read_value <= 32'd0;
    else if (read_pending)
        read_value <= register_value;
    else if (profile_busy & profile_read_done)
        read_value <= profile_read_data;
end

assign desc_ready = ready;
assign bank_free = ~bank_live;
assign core_done = done;
assign core_read_data = read_value;
assign cell_id = owner_cell[8:0];
assign delta_ss = owner_cell[13:9];
assign group_hop_en = owner_cell[14];
assign seq_hop_en = owner_cell[15];
assign setup_start = setup_pulse;
assign setup_symbol = owner_symbol;
assign setup_valid = setup_slots;
assign params_swap = swap_pulse;
assign pass_start = pass_pulse;
assign pass_recon = recon;
assign read_start = read_pulse;
assign read_bank = active_bank;
assign read_antenna = antenna;
assign window_start = window_pulse;
assign window_antenna = antenna;
assign profile_set = symbol_count[0];
assign slot_entry = active_entries;
assign threshold = noise_threshold;
assign profile_read = profile_busy;
assign profile_address = profile_word;
assign profile_tap = profile_column;
assign symbol_begin = swap_pulse;
assign symbol_id = active_bank ? bank_symbol[11:6] : bank_symbol[5:0];

endmodule

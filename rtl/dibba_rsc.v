module dibba_rsc #(
    parameter LANES = 4
) (
    input clk_core,
    input rst_core_n,
    input clk_reg,
    input rst_reg_n,
    input in_valid,
    output in_ready,
    input [127:0] in_data,
    input in_first,
    input in_last,
    input [5:0] in_symbol,
    output out_valid,
    input out_ready,
    output [127:0] out_data,
    output out_first,
    output out_last,
    output [5:0] out_symbol,
    input desc_valid,
    output desc_ready,
    // Bits 47:29 of a descriptor are reserved and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input [47:0] desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input reg_req,
    output reg_ack,
    input reg_write,
    input [15:0] reg_addr,
    input [31:0] reg_wdata,
    output [31:0] reg_rdata,
    input test_mode,
    input scan_en,
    // The scan chains are stitched during layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out
);

// resets and test
wire core_port_reset;
wire core_logic_reset;
wire reg_port_reset;
wire reg_logic_reset;
wire test_enable = test_mode | scan_en;

rsc_reset_sync u_core_reset (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .port_reset(core_port_reset),
    .logic_reset(core_logic_reset)
);

rsc_reset_sync u_reg_reset (
    .clock(clk_reg),
    .reset_n(rst_reg_n),
    .port_reset(reg_port_reset),
    .logic_reset(reg_logic_reset)
);

// ingest and symbol buffer
wire [1:0] bank_free;
wire symbol_start;
wire start_bank;
wire [5:0] start_symbol;
wire symbol_stored;
wire stored_bank;
wire framing_error;
wire write_valid;
wire write_bank;
wire [10:0] write_word;
wire write_half;
wire [127:0] write_data;
wire read_start;
wire read_bank;
wire [2:0] read_antenna;
wire re_valid;
wire re_ready;
wire [31:0] re_data;

rsc_ingest u_ingest (
    .clock(clk_core),
    .port_reset(core_port_reset),
    .logic_reset(core_logic_reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_symbol(in_symbol),
    .bank_free(bank_free),
    .symbol_start(symbol_start),
    .start_bank(start_bank),
    .start_symbol(start_symbol),
    .symbol_stored(symbol_stored),
    .stored_bank(stored_bank),
    .framing_error(framing_error),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_half(write_half),
    .write_data(write_data)
);

rsc_symbol_buffer u_symbol_buffer (
    .clock(clk_core),
    .logic_reset(core_logic_reset),
    .test_enable(test_enable),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_half(write_half),
    .write_data(write_data),
    .read_start(read_start),
    .read_bank(read_bank),
    .read_antenna(read_antenna),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data)
);

// regenerator
wire [8:0] cell_id;
wire [4:0] delta_ss;
wire group_hop_en;
wire seq_hop_en;
wire setup_start;
wire [5:0] setup_symbol;
wire [7:0] setup_valid;
wire [8*29-1:0] setup_desc;
wire setup_busy;
wire params_swap;
wire [7:0] slot_active;
wire [8*4-1:0] slot_taps;
wire [8*21-1:0] slot_scale;
wire overlap;
wire pass_start;
wire pass_recon;
wire pass_done;
wire seq_valid;
wire seq_ready;
wire [7:0] seq_occupied;
wire [8*24-1:0] seq_phase;
wire [8*24-1:0] seq_ramp;
wire seq_last;

rsc_regen u_regen (
    .clock(clk_core),
    .logic_reset(core_logic_reset),
    .test_enable(test_enable),
    .cell_id(cell_id),
    .delta_ss(delta_ss),
    .group_hop_en(group_hop_en),
    .seq_hop_en(seq_hop_en),
    .setup_start(setup_start),
    .setup_symbol(setup_symbol),
    .setup_valid(setup_valid),
    .setup_desc(setup_desc),
    .setup_busy(setup_busy),
    .params_swap(params_swap),
    .slot_active(slot_active),
    .slot_taps(slot_taps),
    .slot_scale(slot_scale),
    .overlap(overlap),
    .pass_start(pass_start),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_occupied(seq_occupied),
    .seq_phase(seq_phase),
    .seq_ramp(seq_ramp),
    .seq_last(seq_last)
);

// tap array and windowing
wire clean_valid;
wire [31:0] clean_data;
wire [2:0] clean_credit;
wire [2:0] window_read_lane;
wire [79:0] window_read_data;
wire window_write;
wire [2:0] window_write_lane;
wire [31:0] window_write_data;
wire window_start;
wire [2:0] window_antenna;
wire profile_set;
wire [8*4-1:0] slot_entry;
wire [31:0] threshold;
wire window_done;
wire profile_read;
wire [7:0] profile_address;
wire [2:0] profile_tap;
wire profile_read_done;
wire [31:0] profile_read_data;

rsc_tap_array #(
    .LANES(LANES)
) u_tap_array (
    .clock(clk_core),
    .logic_reset(core_logic_reset),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_recon(pass_recon),
    .pass_done(pass_done),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_occupied(seq_occupied),
    .seq_phase(seq_phase),
    .seq_ramp(seq_ramp),
    .seq_last(seq_last),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .slot_taps(slot_taps),
    .clean_valid(clean_valid),
    .clean_data(clean_data),
    .clean_credit(clean_credit),
    .window_read_lane(window_read_lane),
    .window_read_data(window_read_data),
    .window_write(window_write),
    .window_write_lane(window_write_lane),
    .window_write_data(window_write_data)
);

rsc_window #(
    .LANES(LANES)
) u_window (
    .clock(clk_core),
    .logic_reset(core_logic_reset),
    .test_enable(test_enable),
    .window_start(window_start),
    .window_antenna(window_antenna),
    .profile_set(profile_set),
    .slot_entry(slot_entry),
    .slot_active(slot_active),
    .slot_taps(slot_taps),
    .slot_scale(slot_scale),
    .threshold(threshold),
    .window_done(window_done),
    .profile_read(profile_read),
    .profile_address(profile_address),
    .profile_tap(profile_tap),
    .profile_read_done(profile_read_done),
    .profile_read_data(profile_read_data),
    .window_read_lane(window_read_lane),
    .window_read_data(window_read_data),
    .window_write(window_write),
    .window_write_lane(window_write_lane),
    .window_write_data(window_write_data)
);

// egress
wire symbol_begin;
wire [5:0] symbol_id;

rsc_egress u_egress (
    .clock(clk_core),
    .port_reset(core_port_reset),
    .logic_reset(core_logic_reset),
    .clean_valid(clean_valid),
    .clean_data(clean_data),
    .clean_credit(clean_credit),
    .symbol_begin(symbol_begin),
    .symbol_id(symbol_id),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_symbol(out_symbol),
    /* verilator lint_off PINCONNECTEMPTY */
    .symbol_sent()
    /* verilator lint_on PINCONNECTEMPTY */
);

// sequencer and register port
wire core_access;
wire core_write;
wire [15:0] core_address;
wire [31:0] core_write_data;
wire core_done;
wire [31:0] core_read_data;

rsc_sequencer u_sequencer (
    .clock(clk_core),
    .port_reset(core_port_reset),
    .logic_reset(core_logic_reset),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data[28:0]),
    .symbol_start(symbol_start),
    .start_bank(start_bank),
    .start_symbol(start_symbol),
    .symbol_stored(symbol_stored),
    .stored_bank(stored_bank),
    .framing_error(framing_error),
    .bank_free(bank_free),
    .core_access(core_access),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_done(core_done),
    .core_read_data(core_read_data),
    .cell_id(cell_id),
    .delta_ss(delta_ss),
    .group_hop_en(group_hop_en),
    .seq_hop_en(seq_hop_en),
    .setup_start(setup_start),
    .setup_symbol(setup_symbol),
    .setup_valid(setup_valid),
    .setup_desc(setup_desc),
    .setup_busy(setup_busy),
    .params_swap(params_swap),
    .overlap(overlap),
    .pass_start(pass_start),
    .pass_recon(pass_recon),
    .pass_done(pass_done),
    .read_start(read_start),
    .read_bank(read_bank),
    .read_antenna(read_antenna),
    .window_start(window_start),
    .window_antenna(window_antenna),
    .profile_set(profile_set),
    .slot_entry(slot_entry),
    .threshold(threshold),
    .window_done(window_done),
    .profile_read(profile_read),
    .profile_address(profile_address),
    .profile_tap(profile_tap),
    .profile_read_done(profile_read_done),
    .profile_read_data(profile_read_data),
    .symbol_begin(symbol_begin),
    .symbol_id(symbol_id)
);

rsc_reg_port u_reg_port (
    .reg_clock(clk_reg),
    .reg_port_reset(reg_port_reset),
    .reg_logic_reset(reg_logic_reset),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_clock(clk_core),
    .core_logic_reset(core_logic_reset),
    .core_access(core_access),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_done(core_done),
    .core_read_data(core_read_data)
);

assign scan_out = 8'd0;

endmodule

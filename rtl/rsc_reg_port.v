module rsc_reg_port (
    input reg_clock,
    input reg_port_reset,
    input reg_logic_reset,
    input reg_req,
    output reg_ack,
    input reg_write,
    input [15:0] reg_addr,
    input [31:0] reg_wdata,
    output [31:0] reg_rdata,
    input core_clock,
    input core_logic_reset,
    output core_access,
    output core_write,
    output [15:0] core_address,
    output [31:0] core_write_data,
    input core_done,
    input [31:0] core_read_data
);

// The core acknowledge is a Gray-coded state, so each change moves one bit across the synchronizer.
localparam [1:0] CORE_IDLE = 2'b00;
localparam [1:0] CORE_BUSY = 2'b01;
localparam [1:0] CORE_DONE = 2'b11;
localparam [1:0] CORE_CLOSE = 2'b10;

// register clock side
reg request_input;
reg write_input;
reg [15:0] address_input;
reg [31:0] write_data_input;
reg request;
reg acknowledged;
reg held_write;
reg [15:0] held_address;
reg [31:0] held_write_data;
reg held_tag;
reg [31:0] read_data;
wire [1:0] acknowledge_sync;

// core clock side
reg request_seen;
reg request_tag;
reg access_tag;
reg [1:0] acknowledge;
reg access_pulse;
reg access_write;
reg [15:0] access_address;
reg [31:0] access_write_data;
reg [31:0] read_hold;
wire request_sync;

// crossings
rsc_sync #(
    .WIDTH(1)
) u_request_sync (
    .clock(core_clock),
    .data_in(request),
    .data_out(request_sync)
);

rsc_sync #(
    .WIDTH(2)
) u_acknowledge_sync (
    .clock(reg_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
);

// register side handshake
wire core_idle = acknowledge_sync == CORE_IDLE;
wire core_answered = acknowledge_sync == CORE_DONE;
wire capture = ~reg_logic_reset & ~request & ~acknowledged & request_input & core_idle;
wire answer = request & ~acknowledged & core_answered;
wire release_request = request & acknowledged & ~request_input;
wire finish = ~request & acknowledged & ~core_answered;

always @(posedge reg_clock) begin
    request_input <= reg_req;
    write_input <= reg_write;
    address_input <= reg_addr;
    write_data_input <= reg_wdata;
end

always @(posedge reg_clock) begin
    if (reg_logic_reset) begin
        request <= 1'b0;
        held_tag <= 1'b0;
    end else if (capture) begin
        request <= 1'b1;
        held_tag <= ~held_tag;
    end else if (release_request) begin
        request <= 1'b0;
    end
end

// The held address, data and write bit have no reset, because the core may still be sampling them when the register
// reset arrives.  The tag is reset, and a core that samples it then finds the request gone and sends no answer.
always @(posedge reg_clock) begin
    if (capture) begin
        held_write <= write_input;
        held_address <= address_input;
        held_write_data <= write_data_input;
    end
end

always @(posedge reg_clock) begin
    if (reg_port_reset)
        acknowledged <= 1'b0;
    else if (answer)
        acknowledged <= 1'b1;
    else if (finish)
        acknowledged <= 1'b0;
end

always @(posedge reg_clock) begin
    if (reg_logic_reset)
        read_data <= 32'd0;
    else if (answer)
        read_data <= read_hold;
end

// core side handshake
// A request is served only after it has been seen high for two cycles, so that request_tag holds its own tag.  An
// access whose tag no longer matches at completion belongs to a request that ended during a core reset, and it is
// closed without an acknowledge.
wire issue = (acknowledge == CORE_IDLE) & request_sync & request_seen;
wire current = request_sync & request_seen & (request_tag == access_tag);
wire complete = (acknowledge == CORE_BUSY) & core_done;

always @(posedge core_clock) begin
    if (core_logic_reset)
        request_seen <= 1'b0;
    else
        request_seen <= request_sync;
end

always @(posedge core_clock) begin
    if (request_sync)
        request_tag <= held_tag;
end

always @(posedge core_clock) begin
    if (issue) begin
        access_tag <= request_tag;
        access_write <= held_write;
        access_address <= held_address;
        access_write_data <= held_write_data;
    end
end

always @(posedge core_clock) begin
    if (core_logic_reset)
        access_pulse <= 1'b0;
    else
        access_pulse <= issue;
end

always @(posedge core_clock) begin
    if (core_logic_reset) begin
        acknowledge <= CORE_IDLE;
    end else begin
        case (acknowledge)
            CORE_IDLE: begin
                if (issue)
                    acknowledge <= CORE_BUSY;
            end
            CORE_BUSY: begin
                if (core_done)
                    acknowledge <= current ? CORE_DONE : CORE_IDLE;
            end
            CORE_DONE: begin
                if (~request_sync)
                    acknowledge <= CORE_CLOSE;
            end
            default: begin
                acknowledge <= CORE_IDLE;
            end
        endcase
    end
end

always @(posedge core_clock) begin
    if (complete & current)
        read_hold <= core_read_data;
end

assign reg_ack = acknowledged;
assign reg_rdata = read_data;
assign core_access = access_pulse;
assign core_write = access_write;
assign core_address = access_address;
assign core_write_data = access_write_data;

endmodule

// ============================================================================
// register_port.sv : cfg_clk side of the register handshake
// ============================================================================
module register_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    // host port
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // crossing to the core domain
    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_addr,
    output logic [31:0] request_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata
);

    logic        host_req;
    logic        ack_synced;
    logic [31:0] read_capture;
    logic        load_request;
    logic [1:0]  confirm_count;

    // input capture
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            host_req <= 1'b0;
        end else begin
            host_req <= cfg_req;
        end
    end

    sync_bits #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (cfg_clk),
        .rst_n    (cfg_rst_n),
        .async_in (core_ack),
        .sync_out (ack_synced)
    );

    // Address and data follow the pins until the edge that first samples the
    // request, so they are taken in the same cycle as the request itself and
    // stay frozen until the handshake has returned to zero.
    assign load_request = !host_req && !request && !cfg_ack;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else if (load_request) begin
            request_write <= cfg_write;
            request_addr  <= cfg_addr;
            request_wdata <= cfg_wdata;
        end
    end

    // The read data is copied when the acknowledge arrives, and the host sees
    // cfg_ack only if the acknowledge is still there two cycles later. A core
    // reset that clears the read data during the copy therefore leaves the
    // request up, and the core serves it again once out of reset. cfg_rdata
    // takes the copy on the edge that raises cfg_ack, so the previous read
    // data holds until then.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request       <= 1'b0;
            cfg_ack       <= 1'b0;
            confirm_count <= '0;
            read_capture  <= '0;
            cfg_rdata     <= '0;
        end else if (!request && !cfg_ack) begin
            request <= host_req && !ack_synced;
        end else if (request) begin
            if (confirm_count == 2'd0) begin
                if (ack_synced) begin
                    read_capture  <= core_rdata;
                    confirm_count <= 2'd1;
                end
            end else if (confirm_count != 2'd3) begin
                confirm_count <= confirm_count + 2'd1;
            end else begin
                confirm_count <= 2'd0;
                if (ack_synced) begin
                    request   <= 1'b0;
                    cfg_ack   <= 1'b1;
                    cfg_rdata <= read_capture;
                end
            end
        end else if (!host_req && !ack_synced) begin
            cfg_ack <= 1'b0;
        end
    end

endmodule

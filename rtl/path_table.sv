// Path table

module path_table #(
    parameter int PATHS = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             lookup_valid,
    input  logic [5:0]       lookup_index,
    output logic [27:0]      lookup_entry,
    input  logic             lookup_same,
    output logic             entry_reused,
    output logic             cfg_urgent,

    input  logic             cfg_req,
    input  logic             cfg_write,
    input  logic [5:0]       cfg_index,
    input  logic [27:0]      cfg_wdata,
    output logic             cfg_done,
    output logic [27:0]      cfg_rdata,

    output logic [PATHS-1:0] path_enable,
    output logic             enable_change_valid
);

    logic        cfg_pending;
    logic        lookup_reuse;
    logic        lookup_read;
    logic        cfg_blocked;
    logic        cfg_go;
    logic        cfg_in_range;
    logic        enable_write;
    logic        enable_clk;
    logic [63:0] enable_all;
    logic [3:0]  wait_count;
    logic        sram_enable;
    logic [5:0]  sram_address;
    // Bit 27 is read from the enable flops instead
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] sram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        entry_enable;

    // Give lookups the table first
    // A lookup of the entry read in the cycle before takes that entry from the ingress and leaves
    // the SRAM to a register access, unless an access used that cycle and may have changed it.
    assign cfg_pending  = cfg_req & ~cfg_done;
    assign lookup_reuse = lookup_valid & lookup_same & ~cfg_done;
    assign lookup_read  = lookup_valid & ~lookup_reuse;
    assign cfg_blocked  = cfg_pending & lookup_read;
    assign cfg_go       = cfg_pending & ~lookup_read & ~rst;
    assign cfg_in_range = {1'b0, cfg_index} < 7'(PATHS);

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_reused <= 1'b0;
        end else begin
            entry_reused <= lookup_reuse;
        end
    end

    // Count cycles lost to lookups
    always_ff @(posedge clk) begin
        if (rst || !cfg_blocked) begin
            wait_count <= '0;
        end else begin
            wait_count <= wait_count + 4'd1;
        end
    end

    // Claim a cycle after 16 cycles of waiting, until one is given
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_urgent <= 1'b0;
        end else begin
            cfg_urgent <= cfg_blocked & ((wait_count == 4'd15) | cfg_urgent);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= cfg_go;
        end
    end

    // Share one SRAM port between lookups and register accesses
    assign sram_enable  = lookup_read | cfg_go;
    assign sram_address = lookup_read ? lookup_index : cfg_index;

    sram_64x28 u_sram (
        .clk       (clk),
        .enable    (sram_enable),
        .write     (cfg_go & cfg_write),
        .address   (sram_address),
        .write_data(cfg_wdata),
        .read_data (sram_read_data)
    );

    // Sample the enable flop with the read
    always_comb begin
        enable_all = '0;
        enable_all[PATHS-1:0] = path_enable;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_enable <= 1'b0;
        end else begin
            entry_enable <= enable_all[sram_address];
        end
    end

    assign lookup_entry = {entry_enable, sram_read_data[26:0]};
    assign cfg_rdata    = {entry_enable, sram_read_data[26:0]};

    // Update the path enables
    assign enable_write = cfg_go & cfg_write & cfg_in_range;

    clock_gate u_enable_gate (
        .clk        (clk),
        .enable     (enable_write | rst),
        .test_enable(scan_en),
        .gated_clk  (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
        if (rst) begin
            path_enable <= '0;
        end else begin
            for (int i = 0; i < PATHS; i++) begin
                if (cfg_index == 6'(i)) begin
                    path_enable[i] <= cfg_wdata[27];
                end
            end
        end
    end

    // Report an enable that changes
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_change_valid <= 1'b0;
        end else begin
            enable_change_valid <= enable_write & (enable_all[cfg_index] != cfg_wdata[27]);
        end
    end

endmodule

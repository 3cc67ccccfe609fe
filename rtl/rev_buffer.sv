// Revolution buffer

module rev_buffer #(
    parameter int CHANNELS = 4,
    localparam int BIN_BITS = 16 * CHANNELS
) (
    input  logic                  clk,
    input  logic                  clk_free,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic                  gate_en,
    input  logic                  macro_enable,

    // Resampler output register
    input  logic                  rs_valid,
    input  logic [31:0]           rs_p,
    input  logic [BIN_BITS-1:0]   rs_data,
    input  logic                  rs_filler,
    input  logic                  rs_rev_first,
    input  logic                  rs_run_start,
    input  logic [3:0]            rs_g,

    // Prefetch writes and tags
    input  logic [2:0]            buf_wr_en,
    input  logic [26:0]           buf_wr_addr,
    input  logic [3*BIN_BITS-1:0] buf_wr_even,
    input  logic [3*BIN_BITS-1:0] buf_wr_odd,
    input  logic [2:0]            group_done,
    input  logic                  tag_clear,

    // Damage events
    input  logic                  wr_drop,
    input  logic [1:0]            wr_drop_rev,
    input  logic                  wr_pad,
    input  logic [1:0]            wr_pad_rev,
    input  logic                  index_error,
    input  logic [1:0]            index_error_rev,

    input  logic                  count_clear,

    // Bin aligned with its priors
    output logic                  al_valid,
    output logic [31:0]           al_p,
    output logic [BIN_BITS-1:0]   al_cur,
    output logic [3*BIN_BITS-1:0] al_prior,
    output logic [2:0]            al_missing,
    output logic                  al_filler,
    output logic                  al_rev_first,
    output logic                  al_run_start,
    output logic [3:0]            al_g,
    output logic                  al_damaged,

    output logic [31:0]           missing_count
);

    // Bits of p at and above revolution bit offset, for grid g
    function automatic logic [31:0] rev_mask(input logic [3:0] g, input logic [4:0] offset);
        rev_mask = 32'hffff_ffff << (5'd11 + {1'b0, g} + offset);
    endfunction

    // Revolution number modulo 4
    function automatic logic [1:0] rev_low(input logic [31:0] p, input logic [3:0] g);
        logic [31:0] shifted;
        shifted = p >> (5'd11 + {1'b0, g});
        rev_low = shifted[1:0];
    endfunction

    // Revolution number is at least count
    function automatic logic rev_at_least(input logic [31:0] p, input logic [3:0] g, input logic [1:0] count);
        case (count)
            2'd1: rev_at_least = |(p & rev_mask(g, 5'd0));
            2'd2: rev_at_least = |(p & rev_mask(g, 5'd1));
            2'd3: rev_at_least = (|(p & rev_mask(g, 5'd2))) | (rev_low(p, g) == 2'd3);
            default: rev_at_least = 1'b1;
        endcase
    endfunction

    logic [1:0]          read_select;
    logic [1:0]          read_done;
    logic [2:0]          write_select;
    logic [31:0]         read_data [3][2][2];
    logic [31:0]         write_data [3][2][2];
    // Packed, because the sign-off's RTL check cannot map an unpacked array with a clock per bank
    logic [2:0][1:0][1:0][31:0] capture;
    logic [31:0]         unused_data [3][2][2];

    logic                s1_valid;
    logic [31:0]         s1_p;
    logic [BIN_BITS-1:0] s1_data;
    logic                s1_filler;
    logic                s1_rev_first;
    logic                s1_run_start;
    logic [3:0]          s1_g;
    logic [1:0]          s1_rev;
    logic [6:0]          s1_group;
    logic                group_read;

    logic [127:0]        tag [3];
    logic [3:0]          damaged;
    logic [3:0]          damage_next;
    logic [2:0]          use_prior;
    logic [1:0]          missing_add;
    logic                checks_off;

    // Read the bin's parity bank one cycle after the resampler output register
    assign read_select[0] = rs_valid & macro_enable & ~rs_p[0];
    assign read_select[1] = rs_valid & macro_enable & rs_p[0];

    // Write both banks of a slot at one address
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            write_select[k] = buf_wr_en[k] & macro_enable;
            for (int j = 0; j < 2; j++) begin
                write_data[k][0][j] = buf_wr_even[BIN_BITS*k+32*j +: 32];
                write_data[k][1][j] = buf_wr_odd[BIN_BITS*k+32*j +: 32];
            end
        end
    end

    // Buffer macros, slot by bank parity by channel pair
    sram_512x32 u_slot1_even_0 (
        .clk    (clk),
        .select0(write_select[0]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[8:0]),
        .wdata0 (write_data[0][0][0]),
        .rdata0 (unused_data[0][0][0]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[0][0][0])
    );

    sram_512x32 u_slot1_even_1 (
        .clk    (clk),
        .select0(write_select[0]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[8:0]),
        .wdata0 (write_data[0][0][1]),
        .rdata0 (unused_data[0][0][1]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[0][0][1])
    );

    sram_512x32 u_slot1_odd_0 (
        .clk    (clk),
        .select0(write_select[0]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[8:0]),
        .wdata0 (write_data[0][1][0]),
        .rdata0 (unused_data[0][1][0]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[0][1][0])
    );

    sram_512x32 u_slot1_odd_1 (
        .clk    (clk),
        .select0(write_select[0]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[8:0]),
        .wdata0 (write_data[0][1][1]),
        .rdata0 (unused_data[0][1][1]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[0][1][1])
    );

    sram_512x32 u_slot2_even_0 (
        .clk    (clk),
        .select0(write_select[1]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[17:9]),
        .wdata0 (write_data[1][0][0]),
        .rdata0 (unused_data[1][0][0]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[1][0][0])
    );

    sram_512x32 u_slot2_even_1 (
        .clk    (clk),
        .select0(write_select[1]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[17:9]),
        .wdata0 (write_data[1][0][1]),
        .rdata0 (unused_data[1][0][1]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[1][0][1])
    );

    sram_512x32 u_slot2_odd_0 (
        .clk    (clk),
        .select0(write_select[1]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[17:9]),
        .wdata0 (write_data[1][1][0]),
        .rdata0 (unused_data[1][1][0]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[1][1][0])
    );

    sram_512x32 u_slot2_odd_1 (
        .clk    (clk),
        .select0(write_select[1]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[17:9]),
        .wdata0 (write_data[1][1][1]),
        .rdata0 (unused_data[1][1][1]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[1][1][1])
    );

    sram_512x32 u_slot3_even_0 (
        .clk    (clk),
        .select0(write_select[2]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[26:18]),
        .wdata0 (write_data[2][0][0]),
        .rdata0 (unused_data[2][0][0]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[2][0][0])
    );

    sram_512x32 u_slot3_even_1 (
        .clk    (clk),
        .select0(write_select[2]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[26:18]),
        .wdata0 (write_data[2][0][1]),
        .rdata0 (unused_data[2][0][1]),
        .select1(read_select[0]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[2][0][1])
    );

    sram_512x32 u_slot3_odd_0 (
        .clk    (clk),
        .select0(write_select[2]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[26:18]),
        .wdata0 (write_data[2][1][0]),
        .rdata0 (unused_data[2][1][0]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[2][1][0])
    );

    sram_512x32 u_slot3_odd_1 (
        .clk    (clk),
        .select0(write_select[2]),
        .write0 (1'b1),
        .mask0  (4'hf),
        .addr0  (buf_wr_addr[26:18]),
        .wdata0 (write_data[2][1][1]),
        .rdata0 (unused_data[2][1][1]),
        .select1(read_select[1]),
        .addr1  (rs_p[9:1]),
        .rdata1 (read_data[2][1][1])
    );

    // Capture read data beside each macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 2'b00;
        end else begin
            read_done <= read_select;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic clk_capture;

        // Gate the bank's capture registers from the free clock with the unit's enable, so that the gate can
        // stand beside the controller as the root of its own region
        clock_gate u_cg_capture (
            .clk_in      (clk_free),
            .enable      (gate_en & read_done[b]),
            .test_enable (scan_en),
            .clk_out     (clk_capture)
        );

        for (genvar k = 0; k < 3; k++) begin : g_slot
            for (genvar j = 0; j < 2; j++) begin : g_pair
                always_ff @(posedge clk_capture) begin
                    capture[k][b][j] <= read_data[k][b][j];
                end
            end
        end
    end

    // Delay the bin by the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_filler <= 1'b0;
            s1_rev_first <= 1'b0;
            s1_run_start <= 1'b0;
            al_valid <= 1'b0;
            al_filler <= 1'b0;
            al_rev_first <= 1'b0;
            al_run_start <= 1'b0;
        end else begin
            s1_valid <= rs_valid;
            s1_filler <= rs_filler;
            s1_rev_first <= rs_rev_first;
            s1_run_start <= rs_run_start;
            al_valid <= s1_valid;
            al_filler <= s1_filler;
            al_rev_first <= s1_rev_first;
            al_run_start <= s1_run_start;
        end
    end

    always_ff @(posedge clk) begin
        s1_p <= rs_p;
        s1_data <= rs_data;
        s1_g <= rs_g;
        al_p <= s1_p;
        al_cur <= s1_data;
        al_g <= s1_g;
    end

    assign s1_rev = rev_low(s1_p, s1_g);
    assign s1_group = s1_p[9:3];
    assign group_read = s1_valid & (s1_p[2:0] == 3'd7);

    // Use a prior only if its group is valid, its revolution is in the run and undamaged.
    // The tags are cleared in the cycle after a run start or a jump of p, which is the
    // cycle in which that bin looks them up, so the clear masks the lookup as well.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            use_prior[k] = tag[k][s1_group] & ~tag_clear & rev_at_least(s1_p, s1_g, 2'(k + 1))
                         & ~damaged[s1_rev - 2'(k + 1)];
        end
    end

    // Valid tags: set by the prefetch, cleared once the group's last bin is read.
    // A clear wins over a set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                tag[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 3; k++) begin
                for (int i = 0; i < 128; i++) begin
                    if (tag_clear || (group_read && s1_group == 7'(i))) begin
                        tag[k][i] <= 1'b0;
                    end else if (group_done[k] && buf_wr_addr[9*k+2 +: 7] == 7'(i)) begin
                        tag[k][i] <= 1'b1;
                    end
                end
            end
        end
    end

    // Damage per revolution modulo 4: cleared by the revolution's first bin, and set by
    // filler bins, writer drops and pads and index errors, which win over the clear
    always_comb begin
        damage_next = damaged;
        if (s1_valid && s1_rev_first) begin
            damage_next[s1_rev] = 1'b0;
        end
        if (s1_valid && s1_filler) begin
            damage_next[s1_rev] = 1'b1;
        end
        if (wr_drop) begin
            damage_next[wr_drop_rev] = 1'b1;
        end
        if (wr_pad) begin
            damage_next[wr_pad_rev] = 1'b1;
        end
        if (index_error) begin
            damage_next[index_error_rev] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            damaged <= 4'd0;
            al_damaged <= 1'b0;
            al_missing <= 3'b000;
        end else begin
            damaged <= damage_next;
            al_damaged <= damage_next[s1_rev];
            al_missing <= ~use_prior;
        end
    end

    // Select the parity bank and zero the missing priors
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < 2; j++) begin
                al_prior[BIN_BITS*k+32*j +: 32] = al_missing[k] ? 32'd0 : (al_p[0] ? capture[k][1][j] : capture[k][0][j]);
            end
        end
    end

    // Count missing priors on the ungated clock, so that a clear while idle takes effect
    assign missing_add = 2'(al_missing[0]) + 2'(al_missing[1]) + 2'(al_missing[2]);

    sat_counter #(
        .STEP_WIDTH(2)
    ) u_missing_count (
        .clk   (clk_free),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (gate_en & al_valid),
        .step  (missing_add),
        .count (missing_count)
    );

    // Check in functional mode only
    assign checks_off = ~rst_n | test_mode;

    // The 16-bin margin keeps a read and a write of one address apart
    for (genvar k = 0; k < 3; k++) begin : gen_collision_check
        assert property (@(posedge clk) disable iff (checks_off)
            !(rs_valid && macro_enable && write_select[k] && buf_wr_addr[9*k +: 9] == rs_p[9:1]));
    end

    // Every bin leaves exactly two cycles after it enters
    assert property (@(posedge clk) disable iff (checks_off) al_valid == $past(rs_valid, 2));

endmodule

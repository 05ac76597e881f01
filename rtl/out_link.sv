module out_link (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        link_phase,
    input  logic        link_reset,

    input  logic        head_valid,
    input  logic [31:0] head_word,
    output logic        head_take,

    input  logic        status_valid,
    input  logic [31:0] status_word,
    output logic        status_taken,

    output logic        out_valid,
    output logic        out_frame,
    output logic [15:0] out_data
);

    logic        lower_half_q;
    logic [15:0] lower_data_q;
    logic        sent_head_q;
    logic        sent_status_q;
    logic        sent_head_seen_q;
    logic        sent_status_seen_q;
    logic [31:0] next_word;

    // status word first at a word boundary
    assign next_word = status_valid ? status_word : head_word;

    // word halves, loaded at the clk edges that end a link_phase cycle, so
    // that each half stays on the pins for two clk periods. Every register
    // here and every register that it reads is clocked by clk.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lower_half_q <= 1'b0;
            lower_data_q <= 16'd0;
            sent_head_q <= 1'b0;
            sent_status_q <= 1'b0;
            out_valid <= 1'b0;
            out_frame <= 1'b0;
            out_data <= 16'd0;
        end else if (link_phase) begin
            if (lower_half_q) begin
                // a word whose upper half has left is finished, also when
                // the link is put in reset meanwhile
                lower_half_q <= 1'b0;
                sent_head_q <= 1'b0;
                sent_status_q <= 1'b0;
                out_valid <= 1'b1;
                out_frame <= 1'b0;
                out_data <= lower_data_q;
            end else if (!link_reset && (status_valid || head_valid)) begin
                lower_half_q <= 1'b1;
                lower_data_q <= next_word[15:0];
                sent_head_q <= !status_valid;
                sent_status_q <= status_valid;
                out_valid <= 1'b1;
                out_frame <= 1'b1;
                out_data <= next_word[31:16];
            end else begin
                sent_head_q <= 1'b0;
                sent_status_q <= 1'b0;
                out_valid <= 1'b0;
                out_frame <= 1'b0;
                out_data <= 16'd0;
            end
        end
    end

    // one core cycle pulse for each word taken: the flags rise at a link
    // edge and stay for two core cycles
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sent_head_seen_q <= 1'b0;
            sent_status_seen_q <= 1'b0;
        end else begin
            sent_head_seen_q <= sent_head_q;
            sent_status_seen_q <= sent_status_q;
        end
    end

    assign head_take = sent_head_q && !sent_head_seen_q;
    assign status_taken = sent_status_q && !sent_status_seen_q;

endmodule

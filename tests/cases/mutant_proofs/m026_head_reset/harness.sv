// Queue whose path-22 head resets to word 8

module harness (
    input  logic         clk,
    input  logic         rst,
    input  logic         write_valid,
    input  logic         write_start,
    input  logic         write_last,
    input  logic         write_remainder,
    input  logic [5:0]   write_path,
    input  logic [127:0] write_data,
    input  logic [2:0]   write_priority,
    input  logic [7:0]   write_weight,
    input  logic [5:0]   check_path,
    input  logic         fetch_start,
    input  logic         resume_start,
    input  logic [5:0]   resume_path,
    input  logic         resume_first,
    input  logic         stream_go,
    input  logic         stream_abort,
    input  logic         abort_mark,
    input  logic [2:0]   abort_port,
    input  logic [4:0]   credit_arrived,
    input  logic [4:0]   credit_arrived_last,
    input  logic         stream_accept
);

    logic         check_busy;
    logic         candidate_valid;
    logic [5:0]   candidate_path;
    logic [2:0]   candidate_priority;
    logic [7:0]   candidate_weight;
    logic         fetch_taken;
    logic         stream_idle;
    logic         head_ready;
    logic [127:0] head_data;
    logic         stream_valid;
    logic         stream_first;
    logic         stream_last;
    logic [127:0] stream_data;

    packet_queue_mutant u_queue (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .write_valid(write_valid), .write_start(write_start), .write_last(write_last),
        .write_remainder(write_remainder), .write_path(write_path), .write_data(write_data),
        .write_priority(write_priority), .write_weight(write_weight),
        .check_path(check_path), .check_busy(check_busy),
        .candidate_valid(candidate_valid), .candidate_path(candidate_path),
        .candidate_priority(candidate_priority), .candidate_weight(candidate_weight),
        .fetch_start(fetch_start), .fetch_taken(fetch_taken),
        .resume_start(resume_start), .resume_path(resume_path), .resume_first(resume_first),
        .stream_go(stream_go), .stream_abort(stream_abort), .abort_mark(abort_mark),
        .abort_port(abort_port), .credit_arrived(credit_arrived),
        .credit_arrived_last(credit_arrived_last), .stream_accept(stream_accept),
        .stream_idle(stream_idle), .head_ready(head_ready), .head_data(head_data),
        .stream_valid(stream_valid), .stream_first(stream_first), .stream_last(stream_last),
        .stream_data(stream_data)
    );

    // Keep which paths have had a last beat written since the reset
    logic [63:0] path_completed;

    always_ff @(posedge clk) begin
        if (rst) begin
            path_completed <= '0;
        end else if (write_valid && write_last) begin
            path_completed[write_path] <= 1'b1;
        end
    end

    // Resume only a path whose last beat has been written
    // The proof of m026_resume_written shows that every ingress keeps to this.
    always_comb begin
        if (resume_start) begin
            assume (path_completed[resume_path]);
        end
    end

endmodule

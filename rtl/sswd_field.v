// Field unit
module sswd_field (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cw_valid_xl,
    input  wire [87:0] cw_bits_xl,
    input  wire [15:0] cw_snr_xl,
    input  wire [3:0]  cw_iterations_xl,
    input  wire        cw_parity_ok_xl,
    input  wire        cw_dropped_xl,
    output wire        rec_valid,
    output wire [63:0] rec_data,
    input  wire        rec_ready,
    input  wire [15:0] cfg_sweep_timeout,
    input  wire        cmd_end_sweep,
    input  wire        cmd_release_bank,
    input  wire        core_rd_req,
    input  wire [10:0] core_rd_addr,
    output wire        core_rd_ack,
    output wire [31:0] core_rd_data,
    output wire        core_rd_kept
);

    wire        frame_valid;
    wire        frame_hcs_ok;
    wire        frame_fcs_ok;
    wire [10:0] frame_cdown;
    wire [2:0]  frame_rf_chain_id;
    wire        frame_direction;
    wire        frame_addressing_mode;
    wire [7:0]  frame_source_aid;
    wire [7:0]  frame_destination_aid;
    wire [15:0] frame_snr;
    wire [3:0]  frame_iterations;
    wire        frame_parity_ok;
    wire        log_write;
    wire        log_write_bank;
    wire [9:0]  log_write_index;
    wire [31:0] log_write_data;
    wire [63:0] record_data;
    wire        write_bank;
    wire [26:0] sweep_status;
    wire [31:0] best_word;
    wire [15:0] count_frames;
    wire [15:0] count_unlogged;
    wire [15:0] count_hcs_errors;
    wire [15:0] count_fcs_errors;
    wire [15:0] count_sweeps;
    wire [15:0] count_codewords_dropped;
    wire [15:0] count_records_dropped;

    // Descramble and check the codeword
    sswd_field_check u_check (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .cw_valid_xl           (cw_valid_xl),
        .cw_bits_xl            (cw_bits_xl),
        .cw_snr_xl             (cw_snr_xl),
        .cw_iterations_xl      (cw_iterations_xl),
        .cw_parity_ok_xl       (cw_parity_ok_xl),
        .frame_valid           (frame_valid),
        .frame_hcs_ok          (frame_hcs_ok),
        .frame_fcs_ok          (frame_fcs_ok),
        .frame_cdown           (frame_cdown),
        .frame_rf_chain_id     (frame_rf_chain_id),
        .frame_direction       (frame_direction),
        .frame_addressing_mode (frame_addressing_mode),
        .frame_source_aid      (frame_source_aid),
        .frame_destination_aid (frame_destination_aid),
        .frame_snr             (frame_snr),
        .frame_iterations      (frame_iterations),
        .frame_parity_ok       (frame_parity_ok)
    );

    // Apply the sweep rules
    sswd_field_sweep u_sweep (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .frame_valid             (frame_valid),
        .frame_hcs_ok            (frame_hcs_ok),
        .frame_fcs_ok            (frame_fcs_ok),
        .frame_cdown             (frame_cdown),
        .frame_rf_chain_id       (frame_rf_chain_id),
        .frame_direction         (frame_direction),
        .frame_addressing_mode   (frame_addressing_mode),
        .frame_source_aid        (frame_source_aid),
        .frame_destination_aid   (frame_destination_aid),
        .frame_snr               (frame_snr),
        .frame_iterations        (frame_iterations),
        .frame_parity_ok         (frame_parity_ok),
        .cw_dropped_xl           (cw_dropped_xl),
        .cfg_sweep_timeout       (cfg_sweep_timeout),
        .cmd_end_sweep           (cmd_end_sweep),
        .cmd_release_bank        (cmd_release_bank),
        .log_write               (log_write),
        .log_write_bank          (log_write_bank),
        .log_write_index         (log_write_index),
        .log_write_data          (log_write_data),
        .record_data             (record_data),
        .write_bank              (write_bank),
        .sweep_status            (sweep_status),
        .best_word               (best_word),
        .count_frames            (count_frames),
        .count_unlogged          (count_unlogged),
        .count_hcs_errors        (count_hcs_errors),
        .count_fcs_errors        (count_fcs_errors),
        .count_sweeps            (count_sweeps),
        .count_codewords_dropped (count_codewords_dropped)
    );

    // Hold the record for the MAC
    sswd_field_record u_record (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .record_load           (frame_valid),
        .record_data           (record_data),
        .rec_ready             (rec_ready),
        .rec_valid             (rec_valid),
        .rec_data              (rec_data),
        .count_records_dropped (count_records_dropped)
    );

    // Log banks and register reads
    sswd_field_log u_log (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .log_write               (log_write),
        .log_write_bank          (log_write_bank),
        .log_write_index         (log_write_index),
        .log_write_data          (log_write_data),
        .write_bank              (write_bank),
        .core_rd_req             (core_rd_req),
        .core_rd_addr            (core_rd_addr),
        .core_rd_ack             (core_rd_ack),
        .core_rd_data            (core_rd_data),
        .core_rd_kept            (core_rd_kept),
        .sweep_status            (sweep_status),
        .best_word               (best_word),
        .count_frames            (count_frames),
        .count_unlogged          (count_unlogged),
        .count_hcs_errors        (count_hcs_errors),
        .count_fcs_errors        (count_fcs_errors),
        .count_records_dropped   (count_records_dropped),
        .count_codewords_dropped (count_codewords_dropped),
        .count_sweeps            (count_sweeps)
    );

endmodule

// Dorado-OFM top level

module dorado_ofm #(
  parameter CLIENTS    = 16,
  parameter CW         = (CLIENTS > 16) ? 5 : 4,
  parameter POOL_DEPTH = 80,
  parameter FIFO_DEPTH = 14
) (
  input  wire                 clk,
  input  wire                 rst_n,

  input  wire [7:0]           rx_valid,
  input  wire [8*CW-1:0]      rx_client,
  input  wire [511:0]         rx_data,

  output wire                 tx_valid,
  input  wire                 tx_ready,
  output wire [527:0]         tx_block,
  output wire [3:0]           tx_slot_group,
  output wire                 tx_calendar,

  input  wire                 pclk,
  input  wire                 presetn,
  input  wire [11:0]          apb_addr,
  input  wire                 apb_sel,
  input  wire                 apb_enable,
  input  wire                 apb_write,
  input  wire [31:0]          apb_wdata,
  output wire [31:0]          apb_rdata,
  output wire                 apb_ready,
  output wire                 apb_slverr,
  output wire                 apb_irq,

  input  wire                 scan_en,
  input  wire                 scan_mode,
  input  wire [15:0]          scan_in,
  output wire [15:0]          scan_out
);

  // Resets, each released in its own domain and seen in the other
  wire core_reset;
  wire apb_reset;
  wire core_reset_pclk;
  wire apb_reset_clk;

  ofm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ofm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  ofm_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_pclk)
  );

  ofm_reset_sync u_apb_reset_clk_sync (
    .clk       (clk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset_clk)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Register bus in the core domain
  wire                 reg_access;
  wire [11:0]          reg_addr;
  wire                 reg_write;
  wire [31:0]          reg_wdata;
  wire [31:0]          reg_rdata;
  wire                 reg_err;
  wire                 core_irq;

  ofm_apb u_apb (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .core_reset_pclk (core_reset_pclk),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .clk             (clk),
    .core_reset      (core_reset),
    .apb_reset_clk   (apb_reset_clk),
    .reg_access      (reg_access),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .core_irq        (core_irq)
  );

  // Client setup, control and counters
  wire [CLIENTS-1:0]      client_enable;
  wire [CLIENTS*13-1:0]   nominal_count0;
  wire [CLIENTS*13-1:0]   nominal_count1;
  wire                    switch_request;
  wire                    cal_write;
  wire                    cal_write_select;
  wire [6:0]              cal_write_slot;
  wire [CW:0]             cal_write_entry;
  wire                    cal_read_select;
  wire [6:0]              cal_read_slot;
  wire [CW:0]             cal_read_entry;
  wire                    pool_peak_clear;

  // Sequencer state
  wire                    cal_active;
  wire                    switch_pending;
  wire [9:0]              switch_period;
  wire [15:0]             read_round;
  wire                    fifo_pop;

  // Calendar views
  wire [1:0]              cal_ready;
  wire [2*80*(CW+1)-1:0]  cal_entries;
  wire [2*CLIENTS*7-1:0]  cal_slot_count;
  wire [2*CLIENTS*7-1:0]  cal_list_base;
  wire [2*80*7-1:0]       cal_slot_list;
  wire [2*80*3-1:0]       cal_slot_ord;

  // Stage 1 of the read pipeline
  wire                    s1_valid;
  wire [3:0]              s1_group;
  wire [15:0]             s1_round;
  wire                    s1_cal;

  // Stage 2 of the read pipeline
  wire                    s2_valid;
  wire [3:0]              s2_group;
  wire                    s2_cal;
  wire [3:0]              s2_base;
  wire [7:0]              s2_row;
  wire [8*3-1:0]          s2_lane_type;
  wire [8*CW-1:0]         s2_lane_client;
  wire [8*13-1:0]         s2_lane_next_count;

  // GMP tables and writer starts
  wire [2*CLIENTS*13-1:0]    table_count;
  wire [2*CLIENTS*8*7-1:0]   table_q;
  wire [2*CLIENTS*8*13-1:0]  table_u;
  wire                       table_newer;
  wire [2*10-1:0]            table_period;
  wire [1:0]                 table_ready;
  wire [CLIENTS-1:0]         start_arm;
  wire [CLIENTS*10-1:0]      start_period;
  wire [CLIENTS*16-1:0]      start_written;
  wire [CLIENTS*16-1:0]      written_count;
  wire [CLIENTS*13-1:0]      count_current;
  wire [CLIENTS*13-1:0]      count_next;
  wire [CLIENTS*4-1:0]       underflow_inc;

  // Ingress
  wire [7:0]              ing_valid;
  wire [8*CW-1:0]         ing_client;
  wire [8*3-1:0]          ing_rank;
  wire [511:0]            ing_data;
  wire [CLIENTS*4-1:0]    ing_count;

  ofm_ingress #(
    .CLIENTS (CLIENTS),
    .CW      (CW)
  ) u_ingress (
    .clk        (clk),
    .reset      (core_reset),
    .rx_valid   (rx_valid),
    .rx_client  (rx_client),
    .rx_data    (rx_data),
    .ing_valid  (ing_valid),
    .ing_client (ing_client),
    .ing_rank   (ing_rank),
    .ing_data   (ing_data),
    .ing_count  (ing_count)
  );

  // Writer
  wire [7:0]              place_valid;
  wire [8*4-1:0]          place_bank;
  wire [8*8-1:0]          place_row;
  wire [511:0]            place_data;
  wire [8*CW-1:0]         place_client;
  wire [8*16-1:0]         place_index;
  wire [CLIENTS*4-1:0]    accept_inc;
  wire [CLIENTS*4-1:0]    drop_inc;
  wire [7:0]              pool_drop_valid;
  wire [8*CW-1:0]         pool_drop_client;
  wire [8*16-1:0]         pool_drop_index;

  ofm_writer #(
    .CLIENTS (CLIENTS),
    .CW      (CW)
  ) u_writer (
    .clk              (clk),
    .reset            (core_reset),
    .ing_valid        (ing_valid),
    .ing_client       (ing_client),
    .ing_rank         (ing_rank),
    .ing_data         (ing_data),
    .ing_count        (ing_count),
    .client_enable    (client_enable),
    .read_round       (read_round),
    .cal_active       (cal_active),
    .switch_pending   (switch_pending),
    .switch_period    (switch_period),
    .cal_slot_count   (cal_slot_count),
    .cal_list_base    (cal_list_base),
    .cal_slot_list    (cal_slot_list),
    .table_count      (table_count),
    .table_q          (table_q),
    .table_u          (table_u),
    .table_newer      (table_newer),
    .table_period     (table_period),
    .table_ready      (table_ready),
    .start_arm        (start_arm),
    .start_period     (start_period),
    .start_written    (start_written),
    .written_count    (written_count),
    .place_valid      (place_valid),
    .place_bank       (place_bank),
    .place_row        (place_row),
    .place_data       (place_data),
    .place_client     (place_client),
    .place_index      (place_index),
    .accept_inc       (accept_inc),
    .drop_inc         (drop_inc),
    .pool_drop_valid  (pool_drop_valid),
    .pool_drop_client (pool_drop_client),
    .pool_drop_index  (pool_drop_index)
  );

  // Write stage
  wire [15:0]             read_mask;
  wire [15:0]             bank_write;
  wire [16*8-1:0]         bank_write_row;
  wire [16*64-1:0]        bank_write_data;
  wire [7:0]              pool_peak;
  wire [3:0]              pool_drop_inc;

  assign read_mask = s2_valid ? ({8'd0, 8'hff} << s2_base) | ({8'd0, 8'hff} >> (5'd16 - {1'b0, s2_base})) : 16'd0;

  ofm_write_stage #(
    .CW         (CW),
    .POOL_DEPTH (POOL_DEPTH)
  ) u_write_stage (
    .clk              (clk),
    .reset            (core_reset),
    .scan_mode        (scan_mode),
    .place_valid      (place_valid),
    .place_bank       (place_bank),
    .place_row        (place_row),
    .place_data       (place_data),
    .place_client     (place_client),
    .place_index      (place_index),
    .read_mask        (read_mask),
    .bank_write       (bank_write),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .pool_peak        (pool_peak),
    .pool_peak_clear  (pool_peak_clear),
    .pool_drop_inc    (pool_drop_inc),
    .pool_drop_valid  (pool_drop_valid),
    .pool_drop_client (pool_drop_client),
    .pool_drop_index  (pool_drop_index)
  );

  // Frame buffer
  wire [16*64-1:0]        bank_read_data;

  ofm_frame_buffer u_frame_buffer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_mode       (scan_mode),
    .read_mask       (read_mask),
    .read_row        (s2_row),
    .bank_write      (bank_write),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // Sequencer
  ofm_sequencer #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_sequencer (
    .clk            (clk),
    .reset          (core_reset),
    .fifo_pop       (fifo_pop),
    .switch_request (switch_request),
    .s1_valid       (s1_valid),
    .s1_group       (s1_group),
    .s1_round       (s1_round),
    .s1_cal         (s1_cal),
    .read_round     (read_round),
    .cal_active     (cal_active),
    .switch_pending (switch_pending),
    .switch_period  (switch_period)
  );

  // GMP engine
  ofm_gmp #(
    .CLIENTS (CLIENTS),
    .CW      (CW)
  ) u_gmp (
    .clk                (clk),
    .reset              (core_reset),
    .scan_mode          (scan_mode),
    .s1_valid           (s1_valid),
    .s1_group           (s1_group),
    .s1_round           (s1_round),
    .s1_cal             (s1_cal),
    .switch_pending     (switch_pending),
    .switch_period      (switch_period),
    .cal_entries        (cal_entries),
    .cal_slot_count     (cal_slot_count),
    .cal_slot_ord       (cal_slot_ord),
    .client_enable      (client_enable),
    .nominal_count0     (nominal_count0),
    .nominal_count1     (nominal_count1),
    .written_count      (written_count),
    .s2_valid           (s2_valid),
    .s2_group           (s2_group),
    .s2_cal             (s2_cal),
    .s2_base            (s2_base),
    .s2_row             (s2_row),
    .s2_lane_type       (s2_lane_type),
    .s2_lane_client     (s2_lane_client),
    .s2_lane_next_count (s2_lane_next_count),
    .table_count        (table_count),
    .table_q            (table_q),
    .table_u            (table_u),
    .table_newer        (table_newer),
    .table_period       (table_period),
    .table_ready        (table_ready),
    .start_arm          (start_arm),
    .start_period       (start_period),
    .start_written      (start_written),
    .count_current      (count_current),
    .count_next         (count_next),
    .underflow_inc      (underflow_inc)
  );

  // Read path
  wire                    s8_valid;
  wire [3:0]              s8_group;
  wire                    s8_cal;
  wire [8*3-1:0]          s8_lane_type;
  wire [8*CW-1:0]         s8_lane_client;
  wire [8*13-1:0]         s8_lane_next_count;
  wire [511:0]            s8_lane_word;

  ofm_read_path #(
    .CW (CW)
  ) u_read_path (
    .clk                (clk),
    .reset              (core_reset),
    .s2_valid           (s2_valid),
    .s2_group           (s2_group),
    .s2_cal             (s2_cal),
    .s2_base            (s2_base),
    .s2_lane_type       (s2_lane_type),
    .s2_lane_client     (s2_lane_client),
    .s2_lane_next_count (s2_lane_next_count),
    .bank_read_data     (bank_read_data),
    .s8_valid           (s8_valid),
    .s8_group           (s8_group),
    .s8_cal             (s8_cal),
    .s8_lane_type       (s8_lane_type),
    .s8_lane_client     (s8_lane_client),
    .s8_lane_next_count (s8_lane_next_count),
    .s8_lane_word       (s8_lane_word)
  );

  // Encoder
  wire                    enc_valid;
  wire [527:0]            enc_block;
  wire [3:0]              enc_group;
  wire                    enc_cal;

  ofm_encoder #(
    .CW (CW)
  ) u_encoder (
    .clk                (clk),
    .reset              (core_reset),
    .s8_valid           (s8_valid),
    .s8_group           (s8_group),
    .s8_cal             (s8_cal),
    .s8_lane_type       (s8_lane_type),
    .s8_lane_client     (s8_lane_client),
    .s8_lane_next_count (s8_lane_next_count),
    .s8_lane_word       (s8_lane_word),
    .enc_valid          (enc_valid),
    .enc_block          (enc_block),
    .enc_group          (enc_group),
    .enc_cal            (enc_cal)
  );

  // Output FIFO
  ofm_output_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk           (clk),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .enc_valid     (enc_valid),
    .enc_block     (enc_block),
    .enc_group     (enc_group),
    .enc_cal       (enc_cal),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_block      (tx_block),
    .tx_slot_group (tx_slot_group),
    .tx_calendar   (tx_calendar),
    .fifo_pop      (fifo_pop)
  );

  // Calendars
  ofm_calendars #(
    .CLIENTS (CLIENTS),
    .CW      (CW)
  ) u_calendars (
    .clk              (clk),
    .reset            (core_reset),
    .scan_mode        (scan_mode),
    .cal_write        (cal_write),
    .cal_write_select (cal_write_select),
    .cal_write_slot   (cal_write_slot),
    .cal_write_entry  (cal_write_entry),
    .cal_read_select  (cal_read_select),
    .cal_read_slot    (cal_read_slot),
    .cal_read_entry   (cal_read_entry),
    .cal_ready        (cal_ready),
    .cal_entries      (cal_entries),
    .cal_slot_count   (cal_slot_count),
    .cal_list_base    (cal_list_base),
    .cal_slot_list    (cal_slot_list),
    .cal_slot_ord     (cal_slot_ord)
  );

  // Core registers
  ofm_core_regs #(
    .CLIENTS    (CLIENTS),
    .CW         (CW),
    .POOL_DEPTH (POOL_DEPTH),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_core_regs (
    .clk              (clk),
    .reset            (core_reset),
    .reg_access       (reg_access),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .core_irq         (core_irq),
    .client_enable    (client_enable),
    .nominal_count0   (nominal_count0),
    .nominal_count1   (nominal_count1),
    .switch_request   (switch_request),
    .cal_active       (cal_active),
    .switch_pending   (switch_pending),
    .cal_ready        (cal_ready),
    .read_round       (read_round),
    .cal_write        (cal_write),
    .cal_write_select (cal_write_select),
    .cal_write_slot   (cal_write_slot),
    .cal_write_entry  (cal_write_entry),
    .cal_read_select  (cal_read_select),
    .cal_read_slot    (cal_read_slot),
    .cal_read_entry   (cal_read_entry),
    .count_current    (count_current),
    .count_next       (count_next),
    .accept_inc       (accept_inc),
    .drop_inc         (drop_inc),
    .underflow_inc    (underflow_inc),
    .pool_drop_inc    (pool_drop_inc),
    .pool_peak        (pool_peak),
    .pool_peak_clear  (pool_peak_clear)
  );

endmodule

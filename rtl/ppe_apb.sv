// APB bridge and configuration

module ppe_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        in_reset,
  input  logic        halted,
  input  logic [4:0]  pc,
  input  logic        busy,
  input  logic        taking,
  input  logic        run_clear,
  input  logic        half_a_free,
  input  logic        half_b_free,
  input  logic [15:0] bursts_done,
  input  logic [15:0] drop_overrun,
  input  logic [15:0] drop_no_word,
  input  logic [15:0] drop_no_sync,
  input  logic [15:0] drop_short,
  input  logic [15:0] words_lost,
  input  logic [7:0]  seq_number,
  output logic        run,
  output logic [4:0]  seq_pc,
  output logic [63:0] sync_word,
  output logic [8:0]  threshold,
  output logic        active_bank,
  output logic        pre_write,
  output logic [6:0]  pre_address,
  output logic [63:0] pre_data,
  output logic        store_write,
  output logic        store_read,
  output logic [4:0]  store_address,
  output logic [47:0] store_write_data,
  input  logic [47:0] store_read_data,
  output logic        seed_clear,
  output logic        counter_clear
);

  logic        request;
  logic [11:2] held_address;
  logic [31:0] held_write_data;
  logic        held_write;
  logic        acknowledge;
  logic [31:0] target_read_data;
  logic        target_error;

  // Slave on pclk
  ppe_apb_slave u_slave (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .acknowledge      (acknowledge),
    .target_read_data (target_read_data),
    .target_error     (target_error),
    .in_reset         (in_reset)
  );

  // Registers on clk_qtr
  ppe_config u_config (
    .clk              (clk_qtr),
    .rst              (rst_qtr),
    .in_reset         (in_reset),
    .request          (request),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .held_write       (held_write),
    .acknowledge      (acknowledge),
    .read_data        (target_read_data),
    .error            (target_error),
    .halted           (halted),
    .pc               (pc),
    .busy             (busy),
    .taking           (taking),
    .run_clear        (run_clear),
    .half_a_free      (half_a_free),
    .half_b_free      (half_b_free),
    .bursts_done      (bursts_done),
    .drop_overrun     (drop_overrun),
    .drop_no_word     (drop_no_word),
    .drop_no_sync     (drop_no_sync),
    .drop_short       (drop_short),
    .words_lost       (words_lost),
    .seq_number       (seq_number),
    .run              (run),
    .seq_pc           (seq_pc),
    .sync_word        (sync_word),
    .threshold        (threshold),
    .active_bank      (active_bank),
    .pre_write        (pre_write),
    .pre_address      (pre_address),
    .pre_data         (pre_data),
    .store_write      (store_write),
    .store_read       (store_read),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .seed_clear       (seed_clear),
    .counter_clear    (counter_clear)
  );

endmodule

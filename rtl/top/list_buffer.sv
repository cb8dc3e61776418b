// List buffer of one slice: four list macros written by the slice and read by its drain engine.
module list_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // SLICE
  input  logic [3:0]   lw_en,
  input  logic [23:0]  lw_row,
  input  logic [7:0]   lw_mask,
  input  logic [127:0] lw_entry,
  input  logic [3:0]   dq_valid,
  input  logic [19:0]  dq_block,
  input  logic [3:0]   dq_flush,
  output logic [3:0]   da_valid,
  output logic [19:0]  da_block,

  // WRITER
  output logic         group_valid,
  output logic [4:0]   group_block,
  output logic [3:0]   group_mask,
  output logic [3:0]   group_flush,
  input  logic         group_grant,
  output logic [127:0] beat_data,
  input  logic         beat_pop,
  output logic         drain_empty
);

  logic [3:0]   read_enable;
  logic [23:0]  read_row;
  logic [255:0] read_data;

  // LIST MACROS
  list_ram u_ram_0 (
    .clk          (core_clk),
    .write_enable (lw_en[0]),
    .write_row    (lw_row[5:0]),
    .write_mask   (lw_mask[1:0]),
    .write_entry  (lw_entry[31:0]),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[5:0]),
    .read_data    (read_data[63:0])
  );

  list_ram u_ram_1 (
    .clk          (core_clk),
    .write_enable (lw_en[1]),
    .write_row    (lw_row[11:6]),
    .write_mask   (lw_mask[3:2]),
    .write_entry  (lw_entry[63:32]),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[11:6]),
    .read_data    (read_data[127:64])
  );

  list_ram u_ram_2 (
    .clk          (core_clk),
    .write_enable (lw_en[2]),
    .write_row    (lw_row[17:12]),
    .write_mask   (lw_mask[5:4]),
    .write_entry  (lw_entry[95:64]),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[17:12]),
    .read_data    (read_data[191:128])
  );

  list_ram u_ram_3 (
    .clk          (core_clk),
    .write_enable (lw_en[3]),
    .write_row    (lw_row[23:18]),
    .write_mask   (lw_mask[7:6]),
    .write_entry  (lw_entry[127:96]),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[23:18]),
    .read_data    (read_data[255:192])
  );

  // DRAIN
  drain_engine u_drain (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .dq_valid    (dq_valid),
    .dq_block    (dq_block),
    .dq_flush    (dq_flush),
    .da_valid    (da_valid),
    .da_block    (da_block),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .group_valid (group_valid),
    .group_block (group_block),
    .group_mask  (group_mask),
    .group_flush (group_flush),
    .group_grant (group_grant),
    .beat_data   (beat_data),
    .beat_pop    (beat_pop),
    .drain_empty (drain_empty)
  );

endmodule

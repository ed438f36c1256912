// Asynchronous FIFO, 8 deep
module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [7:0][WIDTH-1:0] storage_q;
  logic [3:0]            write_binary_q;
  logic [3:0]            write_binary_next;
  logic [3:0]            write_gray_q;
  logic [3:0]            read_gray_synced;
  logic [3:0]            read_binary_q;
  logic [3:0]            read_binary_next;
  logic [3:0]            read_gray_q;
  logic [3:0]            write_gray_synced;
  logic                  push;
  logic                  pop;

  // Write side
  assign push = write_enable && !write_full;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage_q[write_binary_q[2:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Bring the read pointer over
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk     (write_clk),
      .rst_n   (write_rst_n),
      .data_in (read_gray_q[bit_index]),
      .data_out(read_gray_synced[bit_index])
    );
  end

  assign write_full = write_gray_q == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // Read side
  assign pop = read_enable && !read_empty;
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (pop) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Bring the write pointer over
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk     (read_clk),
      .rst_n   (read_rst_n),
      .data_in (write_gray_q[bit_index]),
      .data_out(write_gray_synced[bit_index])
    );
  end

  assign read_empty = read_gray_q == write_gray_synced;
  assign read_data = storage_q[read_binary_q[2:0]];

endmodule

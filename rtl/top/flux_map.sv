// Double-buffered flux map

module flux_map (
  input  logic        clock,
  input  logic        reset,
  input  logic        flux_valid,
  input  logic [8:0]  flux_pixel,
  input  logic [31:0] flux_value,
  output logic        readout_done,
  output logic        writer_free,
  output logic        stream_start,
  input  logic        stream_busy,
  input  logic        stream_read,
  input  logic [7:0]  stream_address,
  output logic [63:0] stream_data
);

  logic [31:0] even_flux [8];
  logic        word_write;
  logic [7:0]  word_address;
  logic [7:0]  words_written;
  logic        write_buffer;
  logic        frame_filled;
  logic [63:0] write_data;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address [2];
  logic [63:0] buffer_data [2];

  // Hold each lane's even pixel until its odd partner arrives
  always_ff @(posedge clock) begin
    if (flux_valid && !flux_pixel[0]) begin
      even_flux[flux_pixel[8:6]] <= flux_value;
    end
  end

  assign word_write = flux_valid & flux_pixel[0];
  assign word_address = {flux_pixel[8:6], flux_pixel[5:1]};

  // Register the SRAM inputs
  // The writer owns one buffer and the stream the other, until they swap.
  always_ff @(posedge clock) begin
    if (word_write) begin
      write_data <= {flux_value, even_flux[flux_pixel[8:6]]};
    end
  end

  always_ff @(posedge clock) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (reset) begin
        buffer_enable[buffer] <= 1'b0;
        buffer_write[buffer] <= 1'b0;
      end else if (write_buffer == buffer[0]) begin
        buffer_enable[buffer] <= word_write;
        buffer_write[buffer] <= word_write;
      end else begin
        buffer_enable[buffer] <= stream_read;
        buffer_write[buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (write_buffer == buffer[0]) begin
        buffer_address[buffer] <= word_address;
      end else begin
        buffer_address[buffer] <= stream_address;
      end
    end
  end

  flux_ram u_buffer0 (
    .clock      (clock),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (write_data),
    .read_data  (buffer_data[0])
  );

  flux_ram u_buffer1 (
    .clock      (clock),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (write_data),
    .read_data  (buffer_data[1])
  );

  assign stream_data = write_buffer ? buffer_data[0] : buffer_data[1];

  // Count the words of a readout
  always_ff @(posedge clock) begin
    if (reset) begin
      words_written <= 8'd0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= word_write & (words_written == 8'd255);
      if (word_write) begin
        words_written <= words_written + 8'd1;
      end
    end
  end

  // Pass a filled buffer to the stream once it has sent its last beat
  always_ff @(posedge clock) begin
    if (reset) begin
      write_buffer <= 1'b0;
      frame_filled <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      if (word_write && words_written == 8'd255) begin
        frame_filled <= 1'b1;
      end else if (frame_filled && !stream_busy) begin
        frame_filled <= 1'b0;
        write_buffer <= ~write_buffer;
        stream_start <= 1'b1;
      end
    end
  end

  assign writer_free = ~frame_filled;

endmodule

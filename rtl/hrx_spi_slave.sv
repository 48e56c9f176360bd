module hrx_spi_slave (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_next,
  input  logic        rsp_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [7:0] WRITE    = 8'h01;
  localparam logic [7:0] READ     = 8'h02;
  localparam logic [7:0] MEM_DATA = 8'h0C;

  typedef enum logic [1:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    DATA
  } stage_t;

  // spi_csn high clears the bit counter and shift register at once, because
  // spi_sck is stopped between transactions. The clear is held off in test
  // mode so that the scan chains shift whatever spi_csn does.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (~spi_csn | test_mode);

  // spi_csn is also sampled at the rising edge, like spi_mosi. The command,
  // address and request registers, which the clear does not reach, load only
  // at an edge with spi_csn low, so an edge soon after spi_csn rises is never
  // taken as a bit of the transaction, however late the clear arrives.
  logic selected;

  assign selected = ~spi_csn;

  // spi_mosi settles only 2 ns before the edge, so the pin drives this
  // register alone and every field is taken from the shift register an edge
  // late. It keeps its bit through spi_csn high because that bit may be the
  // last one of a write.
  logic mosi_bit;

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      mosi_bit <= 1'b0;
    end else begin
      mosi_bit <= spi_mosi;
    end
  end

  // bit counter and shift register
  stage_t      stage;
  logic [4:0]  count;
  logic [31:0] shift;
  logic        address_end;

  logic        field_end;
  logic [7:0]  byte_in;

  assign field_end = (stage == DATA) ? (count == 5'd31) : (count[2:0] == 3'd7);
  assign byte_in   = {shift[6:0], mosi_bit};

  // held across the transaction
  logic [7:0] command;
  logic [7:0] address;

  logic       is_read;
  logic       is_write;
  logic [7:0] address_next;

  assign is_read      = (command == READ);
  assign is_write     = (command == WRITE);
  assign address_next = (address == MEM_DATA) ? address : address + 8'd1;

  // Read data loads at the last edge of the word before it, and the next word
  // is asked for one edge later, once the host has taken the first bit. A
  // burst of n words thus fetches n + 1, the last of them never sent.
  logic read_first;
  logic read_load;
  logic read_next;
  logic write_word;

  assign read_first = address_end & is_read;
  assign read_load  = ((stage == DUMMY) | (stage == DATA & is_read)) & field_end;
  assign read_next  = (stage == DATA) & is_read & (count == 5'd0);
  assign write_word = (stage == DATA) & field_end & is_write;

  // response toggle
  logic rsp_sync;
  logic rsp_done;

  hrx_sync u_rsp_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (rsp_toggle),
    .q     (rsp_sync)
  );

  assign rsp_done = (rsp_sync == req_toggle);

  // shifting
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      stage       <= COMMAND;
      count       <= 5'd0;
      shift       <= 32'd0;
      address_end <= 1'b0;
      spi_miso_en <= 1'b0;
    end else begin
      spi_miso_en <= 1'b1;
      address_end <= (stage == ADDRESS) & field_end;

      if (field_end) begin
        count <= 5'd0;
      end else begin
        count <= count + 5'd1;
      end

      if (field_end) begin
        case (stage)
          COMMAND: stage <= ADDRESS;
          ADDRESS: stage <= is_read ? DUMMY : DATA;
          default: stage <= DATA;
        endcase
      end

      // read data leaves from the top while the host's bits enter below
      if (read_load) begin
        shift <= rsp_done ? rsp_rdata : 32'd0;
      end else begin
        shift <= {shift[30:0], mosi_bit};
      end
    end
  end

  assign spi_miso = shift[31];

  // command and address
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      command <= 8'd0;
      address <= 8'd0;
    end else if (selected) begin
      if (stage == ADDRESS & count == 5'd0) begin
        command <= byte_in;
      end

      if (address_end) begin
        address <= byte_in;
      end else if (read_next | write_word) begin
        address <= address_next;
      end
    end
  end

  // A write is asked for at its last edge, when its last bit is only in
  // mosi_bit. That bit holds until the next edge, at least 40 ns on, and the
  // idle register file takes the word within four clk cycles (30 ns).
  logic [31:1] wdata_high;

  assign req_wdata = {wdata_high, mosi_bit};

  // request to the register file
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle  <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= 8'd0;
      wdata_high  <= '0;
      req_next    <= 1'b0;
    end else if (selected) begin
      if (read_first) begin
        req_toggle  <= ~req_toggle;
        req_write   <= 1'b0;
        req_addr    <= byte_in;
        req_next    <= 1'b0;
      end else if (read_next) begin
        req_toggle  <= ~req_toggle;
        req_write   <= 1'b0;
        req_addr    <= address_next;
        req_next    <= 1'b1;
      end else if (write_word) begin
        req_toggle  <= ~req_toggle;
        req_write   <= 1'b1;
        req_addr    <= address;
        wdata_high  <= {shift[29:0], mosi_bit};
        req_next    <= 1'b0;
      end
    end
  end

endmodule

// AHB-Lite slave

module voqm_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_rst_early_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [2:0]  bus_size,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ACCESS,
    ERROR_FIRST,
    ERROR_LAST,
    RESPOND
  } state_t;

  state_t state;
  logic   address_phase;

  // A transfer is addressed on any cycle that ends with hready high
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // Register the address phase as it arrives
  // These flops have no reset, so that an address phase taken in the cycles after fab_rst_n
  // rises, while the synchronized reset still holds the logic, is kept for its data phase.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      bus_write <= ahb_hwrite;
      bus_addr <= ahb_haddr;
      bus_size <= ahb_hsize;
    end
  end

  // Take the write data in the first data cycle
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      bus_wdata <= '0;
    end else if (state == DATA) begin
      bus_wdata <= ahb_hwdata;
    end
  end

  assign bus_valid = (state == ACCESS);

  // Step the transfer
  // The master is in reset while fab_rst_n is low and drives IDLE, so an address phase seen
  // in reset comes after the port's release. It waits in DATA until the logic leaves reset.
  // While the early reset is low the state depends on the bus alone, which gives it a known
  // value at power-up, and only the last edge of the reset keeps a waiting DATA.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_early_n) begin
      state <= address_phase ? DATA : IDLE;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (!fab_rst_n) begin
      state <= (address_phase || state == DATA) ? DATA : IDLE;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE, RESPOND, ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (bus_done && bus_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bus_done) begin
            state <= RESPOND;
            ahb_hrdata <= bus_write ? 32'd0 : bus_rdata;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive hreadyout from a flop, high through the reset and low in each wait state
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_early_n) begin
      ahb_hreadyout <= !address_phase;
    end else if (!fab_rst_n) begin
      ahb_hreadyout <= !(address_phase || state == DATA);
    end else begin
      case (state)
        IDLE, RESPOND, ERROR_LAST: ahb_hreadyout <= !address_phase;
        ACCESS: ahb_hreadyout <= bus_done && !bus_error;
        ERROR_FIRST: ahb_hreadyout <= 1'b1;
        default: ahb_hreadyout <= 1'b0;
      endcase
    end
  end

endmodule

// Diagonal loading and matrix exponent

module eq_solver_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] noise,
  input  logic [4:0]  noise_exponent,
  input  logic [23:0] noise_gain,
  input  logic [3:0]  load_floor,
  input  logic        lag_valid,
  input  logic [34:0] lag,
  output logic        ready,
  output logic [4:0]  exponent,
  output logic [40:0] diagonal,
  output logic [40:0] loading
);

  localparam logic [59:0] NOISE_LIMIT = 60'((64'd1 << 40) - 64'd1);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_MULTIPLY,
    LOAD_SHIFT,
    LOAD_WAIT,
    LOAD_FLOOR,
    LOAD_SUM,
    LOAD_EXPONENT,
    LOAD_READY
  } load_state_t;

  load_state_t state_q;
  logic [4:0]  count_q;
  logic [59:0] product_q;
  logic [34:0] lag_q;
  logic [40:0] noise_load_q;
  logic [40:0] floor_load_q;
  logic [31:0] gain;

  assign gain = {8'd0, noise_gain};

  // Bit length of the diagonal
  logic [5:0] length;

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < 41; b++) begin
      if (diagonal[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  // Multiply v by NOISE_GAIN one bit a cycle, then shift right by 2 e_h two bits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= LOAD_IDLE;
      count_q      <= '0;
      product_q    <= '0;
      lag_q        <= '0;
      noise_load_q <= '0;
      floor_load_q <= '0;
      diagonal     <= '0;
      loading      <= '0;
      exponent     <= '0;
      ready        <= 1'b0;
    end else begin
      case (state_q)
        LOAD_MULTIPLY: begin
          if (gain[count_q]) begin
            product_q <= product_q + (60'(noise) << count_q);
          end
          if (count_q == 5'd23) begin
            count_q <= noise_exponent;
            state_q <= LOAD_SHIFT;
          end else begin
            count_q <= count_q + 5'd1;
          end
        end
        LOAD_SHIFT: begin
          if (count_q == 5'd0) begin
            noise_load_q <= (product_q > NOISE_LIMIT) ? NOISE_LIMIT[40:0] : product_q[40:0];
            state_q      <= LOAD_WAIT;
          end else begin
            product_q <= product_q >> 2;
            count_q   <= count_q - 5'd1;
          end
        end
        LOAD_WAIT: begin
          if (lag_valid) begin
            lag_q   <= lag;
            state_q <= LOAD_FLOOR;
          end
        end
        LOAD_FLOOR: begin
          floor_load_q <= 41'(lag_q >> load_floor);
          state_q      <= LOAD_SUM;
        end
        LOAD_SUM: begin
          loading  <= (noise_load_q > floor_load_q) ? noise_load_q : floor_load_q;
          diagonal <= 41'(lag_q) + ((noise_load_q > floor_load_q) ? noise_load_q : floor_load_q);
          state_q  <= LOAD_EXPONENT;
        end
        LOAD_EXPONENT: begin
          exponent <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
          ready    <= 1'b1;
          state_q  <= LOAD_READY;
        end
        default: begin
        end
      endcase
      if (start) begin
        state_q   <= LOAD_MULTIPLY;
        count_q   <= '0;
        product_q <= '0;
        ready     <= 1'b0;
      end
    end
  end

endmodule

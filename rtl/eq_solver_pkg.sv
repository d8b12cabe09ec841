// Solver schedule tables

package eq_solver_pkg;

  localparam int ROWS = 60;

  // Lane operations
  localparam logic [3:0] OP_NONE    = 4'd0;
  localparam logic [3:0] OP_COPY    = 4'd1;
  localparam logic [3:0] OP_LAG     = 4'd2;
  localparam logic [3:0] OP_ROUND   = 4'd3;
  localparam logic [3:0] OP_FILL    = 4'd4;
  localparam logic [3:0] OP_SCALE   = 4'd5;
  localparam logic [3:0] OP_UPDATE  = 4'd6;
  localparam logic [3:0] OP_DIAG    = 4'd7;
  localparam logic [3:0] OP_FORWARD = 4'd8;
  localparam logic [3:0] OP_BACK    = 4'd9;

  // Operand sources at the center
  localparam logic [2:0] SRC_NONE  = 3'd0;
  localparam logic [2:0] SRC_G     = 3'd1;
  localparam logic [2:0] SRC_GCONJ = 3'd2;
  localparam logic [2:0] SRC_FETCH = 3'd3;
  localparam logic [2:0] SRC_GROUP = 3'd4;
  localparam logic [2:0] SRC_PIVOT = 3'd5;
  localparam logic [2:0] SRC_FRESH = 3'd6;

  // Group operand sources
  localparam logic [1:0] GROUP_ZERO  = 2'd0;
  localparam logic [1:0] GROUP_FETCH = 2'd1;
  localparam logic [1:0] GROUP_CONJ  = 2'd2;
  localparam logic [1:0] GROUP_DIAG  = 2'd3;

  function automatic int half_of(input int lanes);
    return lanes / 2;
  endfunction

  // Lane that a bank's rows go to first, so that with eight lanes each lane keeps one bank; -1 for none
  function automatic int preferred_lane(input int lanes, input int bank);
    if (bank < 4 && bank < half_of(lanes)) begin
      return bank;
    end else if (bank >= 4 && bank - 4 < half_of(lanes)) begin
      return half_of(lanes) + bank - 4;
    end
    return -1;
  endfunction

  function automatic int odd_of(input int lanes);
    return lanes % 2;
  endfunction

  // Place the rows on the lanes in rounds of distinct banks
  // Rows go in falling order, each to a free lane of its bank's channel or else to the lane on both channels. A row that finds no lane waits for the next round, and only the first lanes + 4 waiting rows are tried, so that every round holds rows of nearly equal length.
  function automatic logic [ROWS*8-1:0] round_table(input int lanes);
    logic [ROWS*8-1:0] result;
    logic [ROWS-1:0]   taken;
    logic [7:0]        bank_used;
    logic [7:0]        lane_used;
    logic [2:0]        lane;
    logic              found;
    int                placed;
    int                place;
    int                scanned;
    int                bank;
    int                half;
    half   = half_of(lanes);
    result = '0;
    taken  = '0;
    placed = 0;
    place  = 0;
    while (placed < ROWS) begin
      bank_used = '0;
      lane_used = '0;
      scanned   = 0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (!taken[r] && scanned < lanes + 4) begin
          scanned = scanned + 1;
          bank    = r % 8;
          lane    = 3'd0;
          found   = 1'b0;
          if (!bank_used[bank]) begin
            if (preferred_lane(lanes, bank) >= 0 && !lane_used[preferred_lane(lanes, bank)]) begin
              lane  = 3'(preferred_lane(lanes, bank));
              found = 1'b1;
            end
            for (int l = 0; l < 2 * half; l++) begin
              if (!found && !lane_used[l] && ((bank < 4) == (l < half))) begin
                lane  = 3'(l);
                found = 1'b1;
              end
            end
            if (!found && odd_of(lanes) == 1 && !lane_used[lanes-1]) begin
              lane  = 3'(lanes - 1);
              found = 1'b1;
            end
          end
          if (found) begin
            taken[r]         = 1'b1;
            bank_used[bank]  = 1'b1;
            lane_used[lane]  = 1'b1;
            placed           = placed + 1;
            result[r*8 +: 8] = {lane, 5'(place)};
          end
        end
      end
      place = place + 1;
    end
    return result;
  endfunction

  // Cut the rows into runs of consecutive rows for the forward pass
  // Each run is the longest that the lanes of the two channels can take, and its rows go to the channel lanes first.
  function automatic logic [ROWS*8-1:0] block_table(input int lanes);
    logic [ROWS*8-1:0] result;
    int                first;
    int                size;
    int                north;
    int                south;
    logic [7:0]        lane_used;
    logic [2:0]        lane;
    logic              found;
    int                bank;
    int                index;
    int                half;
    int                odd;
    half   = half_of(lanes);
    odd    = odd_of(lanes);
    result = '0;
    first  = 0;
    index  = 0;
    while (first < ROWS) begin
      size = 0;
      for (int s = 1; s <= lanes; s++) begin
        if (first + s <= ROWS) begin
          north = 0;
          south = 0;
          for (int r = first; r < first + s; r++) begin
            if (r % 8 < 4) begin
              north = north + 1;
            end else begin
              south = south + 1;
            end
          end
          if (north <= half + odd && south <= half + odd
              && ((north > half) ? north - half : 0) + ((south > half) ? south - half : 0) <= odd) begin
            size = s;
          end
        end
      end
      lane_used = '0;
      for (int r = first; r < first + size; r++) begin
        bank  = r % 8;
        found = 1'b0;
        lane  = 3'd0;
        if (preferred_lane(lanes, bank) >= 0 && !lane_used[preferred_lane(lanes, bank)]) begin
          lane  = 3'(preferred_lane(lanes, bank));
          found = 1'b1;
        end
        for (int l = 0; l < 2 * half; l++) begin
          if (!found && !lane_used[l] && ((bank < 4) == (l < half))) begin
            lane  = 3'(l);
            found = 1'b1;
          end
        end
        if (!found) begin
          lane = 3'(lanes - 1);
        end
        lane_used[lane]  = 1'b1;
        result[r*8 +: 8] = {lane, 5'(index)};
      end
      first = first + size;
      index = index + 1;
    end
    return result;
  endfunction

  // First address of a row in its bank
  function automatic int base_of(input int r);
    return (r / 8) * (4 * (r / 8) + (r % 8) - 3);
  endfunction

  function automatic int position_count(input int lanes);
    logic [ROWS*8-1:0] rounds;
    int                count;
    rounds = round_table(lanes);
    count  = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (int'(rounds[r*8 +: 5]) + 1 > count) begin
        count = int'(rounds[r*8 +: 5]) + 1;
      end
    end
    return count;
  endfunction

  function automatic int block_count(input int lanes);
    logic [ROWS*8-1:0] blocks;
    int                count;
    blocks = block_table(lanes);
    count  = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (int'(blocks[r*8 +: 5]) + 1 > count && int'(blocks[r*8+5 +: 3]) < lanes) begin
        count = int'(blocks[r*8 +: 5]) + 1;
      end
    end
    return count;
  endfunction

  function automatic int round_count(input int lanes);
    return (32 + lanes - 1) / lanes;
  endfunction

  // Bank that holds a lane's copy of the estimate
  function automatic int lane_home(input int lanes, input int lane);
    if (lane < half_of(lanes)) begin
      return lane;
    end else if (lane < 2 * half_of(lanes)) begin
      return 4 + lane - half_of(lanes);
    end
    return half_of(lanes);
  endfunction

  // Every bank that a lane reads or writes
  function automatic logic [63:0] reach_table(input int lanes);
    logic [63:0]       result;
    logic [ROWS*8-1:0] rounds;
    logic [ROWS*8-1:0] blocks;
    rounds = round_table(lanes);
    blocks = block_table(lanes);
    result = '0;
    for (int l = 0; l < lanes; l++) begin
      result[l*8 + lane_home(lanes, l)] = 1'b1;
    end
    for (int r = 0; r < ROWS; r++) begin
      result[int'(rounds[r*8+5 +: 3])*8 + r % 8] = 1'b1;
      result[int'(blocks[r*8+5 +: 3])*8 + r % 8] = 1'b1;
    end
    return result;
  endfunction

  // Positions that hold a row at or below each column
  function automatic logic [ROWS*5-1:0] count_table(input int lanes);
    logic [ROWS*8-1:0] rounds;
    logic [ROWS*5-1:0] result;
    int                count;
    rounds = round_table(lanes);
    result = '0;
    for (int m = 0; m < ROWS; m++) begin
      count = 0;
      for (int r = m; r < ROWS; r++) begin
        if (int'(rounds[r*8 +: 5]) + 1 > count) begin
          count = int'(rounds[r*8 +: 5]) + 1;
        end
      end
      result[m*5 +: 5] = 5'(count);
    end
    return result;
  endfunction

endpackage

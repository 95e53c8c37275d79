// Gather requests: rows of each footprint, release, credits and return places.
//
// Every footprint asks for its distinct rows, ROWS of them per request, each as
// a run of three words placed by the bank map. A request waits in a staging
// register until the writer has completed its rows, the lane holds a credit and
// a return place, and, for a pixel's first request, a pixel queue entry. The
// overrun check runs when its last words come back, on the writer counts of the
// cycle in which the banks read them.
module wrp_lane_request
  import wrp_pkg::*;
#(
  parameter int PLACES = 10,
  parameter int PIXEL_SLOTS = 10
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,

  // line and writer status, registered at the lane pins
  input  logic                  line_frame,
  input  logic                  writer_frame,
  input  logic [9:0]            writer_rows,
  input  logic [9:0]            writer_last_rows,
  input  logic [3:0]            writer_open,

  // footprint queue head
  input  logic                  desc_valid,
  output logic                  desc_pop,
  input  logic [9:0]            desc_word,
  input  logic [2:0]            desc_lead,
  input  logic [4:0]            desc_phase_u,
  input  logic [4:0]            desc_phase_v,
  input  logic [1:0]            desc_edge,
  input  logic [9:0]            desc_row,
  input  logic [3:0]            desc_slot,
  input  logic                  desc_last,

  // flow control
  input  logic                  credit_q,
  input  logic                  returned,
  input  logic                  pixel_taken,

  // issued request, for the return buffer
  output logic                  issue,
  output logic [2:0]            issue_lead,
  output logic [4:0]            issue_phase_u,
  output logic [4:0]            issue_phase_v,
  output logic [1:0]            issue_edge,
  output logic [1:0]            issue_first_row,
  output logic                  issue_pixel_end,
  output logic                  issue_line_end,

  // gather request port
  output logic                  gq_valid,
  output logic [ROWS-1:0]       gq_row_valid,
  output logic [WORDS*4-1:0]    gq_bank,
  output logic [WORDS*9-1:0]    gq_addr,
  output logic                  ln_overrun,
  output logic                  ln_hold
);

  localparam int BANK_BITS = $clog2(BANKS);
  // The top sends the lane its credits after reset, so the lane does not fix Q.
  localparam int CREDIT_BITS = 4;
  localparam int PLACE_BITS = $clog2(PLACES + 1);
  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS + 1);
  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_TOP = 2'd1;
  localparam logic [1:0] EDGE_LAST2 = 2'd2;

  // slot to first bank address of the slot
  function automatic logic [BANK_ADDR_BITS-1:0] slot_base(input logic [3:0] slot);
    return BANK_ADDR_BITS'(slot) * BANK_ADDR_BITS'(SLOT_WORDS);
  endfunction

  logic [1:0]  step;
  logic [2:0]  row_count;
  logic [1:0]  first_row;
  logic        stage_ready;
  logic        stage_load;
  logic        request_end;

  logic [9:0]  load_row [ROWS];
  logic [3:0]  load_slot [ROWS];
  logic        load_used [ROWS];
  logic [9:0]  load_low;
  logic [9:0]  load_high;
  logic [3:0]  load_slot_low;

  logic        stage_valid;
  logic [9:0]  stage_word;
  logic [BANK_ADDR_BITS-1:0] stage_base [ROWS];
  logic [1:0]  stage_rotation [ROWS];
  logic [ROWS-1:0] stage_used;
  logic [9:0]  stage_low;
  logic [9:0]  stage_high;
  logic [3:0]  stage_slot_low;
  logic [2:0]  stage_lead;
  logic [4:0]  stage_phase_u;
  logic [4:0]  stage_phase_v;
  logic [1:0]  stage_edge;
  logic [1:0]  stage_first_row;
  logic        stage_pixel_end;
  logic        stage_line_end;

  logic        same_frame;
  logic        released;
  logic        credit_ok;
  logic        place_ok;
  logic        slot_ok;
  logic        stage_first;
  logic [CREDIT_BITS-1:0] credits;
  logic [PLACE_BITS-1:0]  places;
  logic [SLOT_BITS-1:0]   slots;

  // rows of the head footprint covered by its next request
  always_comb begin
    unique case (desc_edge)
      EDGE_NONE: row_count = 3'd4;
      EDGE_TOP: row_count = 3'd3;
      EDGE_LAST2: row_count = 3'd3;
      default: row_count = 3'd2;
    endcase
  end

  assign first_row = 2'(step * 2'(ROWS));
  assign request_end = (3'(first_row) + 3'(ROWS)) >= row_count;

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      logic [3:0] slot_sum;
      slot_sum = desc_slot + 4'(first_row) + 4'(j);
      load_row[j] = desc_row + 10'(first_row) + 10'(j);
      load_slot[j] = (slot_sum >= 4'(RING_SLOTS)) ? slot_sum - 4'(RING_SLOTS) : slot_sum;
      load_used[j] = (3'(first_row) + 3'(j)) < row_count;
    end
    load_low = load_row[0];
    load_high = load_row[0];
    load_slot_low = load_slot[0];
    for (int j = 1; j < ROWS; j++) begin
      if (load_used[j]) begin
        load_high = load_row[j];
        if (load_slot[j] < load_slot_low) begin
          load_slot_low = load_slot[j];
        end
      end
    end
  end

  // staging register
  assign stage_ready = ~stage_valid | issue;
  assign stage_load = stage_ready & desc_valid;
  assign desc_pop = stage_load & request_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      step <= 2'd0;
    end else begin
      if (stage_ready) begin
        stage_valid <= desc_valid;
      end
      if (stage_load) begin
        step <= request_end ? 2'd0 : step + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_load) begin
      stage_word <= desc_word;
      for (int j = 0; j < ROWS; j++) begin
        stage_base[j] <= slot_base(load_slot[j]);
        stage_rotation[j] <= load_row[j][1:0];
        stage_used[j] <= load_used[j];
      end
      stage_low <= load_low;
      stage_high <= load_high;
      stage_slot_low <= load_slot_low;
      stage_lead <= desc_lead;
      stage_phase_u <= desc_phase_u;
      stage_phase_v <= desc_phase_v;
      stage_edge <= desc_edge;
      stage_first_row <= first_row;
      stage_pixel_end <= request_end;
      stage_line_end <= request_end & desc_last;
    end
  end

  // A row of the current frame is released once the writer has completed it.
  // A line tagged with the other toggle reads a frame that has ended, whose
  // rows are all released.
  assign same_frame = line_frame == writer_frame;
  assign released = ~same_frame | (stage_high < writer_rows);

  // flow control
  assign credit_ok = (credits != '0) | credit_q;
  assign place_ok = places != '0;
  assign stage_first = stage_first_row == 2'd0;
  assign slot_ok = (slots != '0) | ~stage_first;
  assign issue = stage_valid & released & credit_ok & place_ok & slot_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      places <= PLACE_BITS'(PLACES);
      slots <= SLOT_BITS'(PIXEL_SLOTS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_q) - CREDIT_BITS'(issue);
      places <= places + PLACE_BITS'(returned) - PLACE_BITS'(issue);
      slots <= slots + SLOT_BITS'(pixel_taken) - SLOT_BITS'(issue & stage_first);
    end
  end

  // rows of the requests in flight, oldest first
  localparam int CHECK_BITS = $clog2(PLACES);

  logic [9:0]  check_low [PLACES];
  logic [3:0]  check_slot_low [PLACES];
  logic [9:0]  check_high;
  logic [CHECK_BITS-1:0] check_write;
  logic [CHECK_BITS-1:0] check_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_write <= '0;
      check_read <= '0;
    end else begin
      if (issue) begin
        check_write <= (check_write == CHECK_BITS'(PLACES - 1)) ? '0 : check_write + 1'b1;
      end
      if (returned) begin
        check_read <= (check_read == CHECK_BITS'(PLACES - 1)) ? '0 : check_read + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      check_low[check_write] <= stage_low;
      check_slot_low[check_write] <= stage_slot_low;
    end
  end

  // the rows of one request follow its lowest
  if (ROWS > 1) begin : g_span
    localparam int SPAN_BITS = $clog2(ROWS);
    logic [SPAN_BITS-1:0] check_span [PLACES];

    always_ff @(posedge gated_clk) begin
      if (issue) begin
        check_span[check_write] <= SPAN_BITS'(stage_high - stage_low);
      end
    end

    assign check_high = check_low[check_read] + 10'(check_span[check_read]);
  end else begin : g_single
    assign check_high = check_low[check_read];
  end

  // The banks read a request's last words four cycles before returned, and the
  // writer state of that cycle reaches these pins two cycles after it, so the
  // counts are delayed two more cycles. A request can wait for its banks for
  // any time, so the check is made only once it has been read.
  logic       read_frame [2];
  logic [9:0] read_rows [2];
  logic [9:0] read_last_rows [2];
  logic [3:0] read_open [2];

  always_ff @(posedge gated_clk) begin
    read_frame[0] <= writer_frame;
    read_rows[0] <= writer_rows;
    read_last_rows[0] <= writer_last_rows;
    read_open[0] <= writer_open;
    read_frame[1] <= read_frame[0];
    read_rows[1] <= read_rows[0];
    read_last_rows[1] <= read_last_rows[0];
    read_open[1] <= read_open[0];
  end

  // Row r + 10 shares row r's slot, and the open rows are those the writer has
  // begun past the completed ones. Once the line's frame has ended, the rows
  // count holds the rows that later frames have begun.
  logic        read_same_frame;
  logic [10:0] read_low10;
  logic        rewritten;
  logic        overrun;

  assign read_same_frame = line_frame == read_frame[1];
  assign read_low10 = 11'(check_low[check_read]) + 11'd10;
  assign rewritten = read_low10 < (read_same_frame ? 11'(read_rows[1]) : 11'(read_last_rows[1])) + 11'(read_open[1]);
  assign overrun = rewritten
                   | (~read_same_frame & ((check_high >= read_last_rows[1])
                                          | (10'(check_slot_low[check_read]) < read_rows[1])));

  assign issue_lead = stage_lead;
  assign issue_phase_u = stage_phase_u;
  assign issue_phase_v = stage_phase_v;
  assign issue_edge = stage_edge;
  assign issue_first_row = stage_first_row;
  assign issue_pixel_end = stage_pixel_end;
  assign issue_line_end = stage_line_end;

  // request port: word k of row j is index 3j+k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gq_valid <= 1'b0;
      gq_row_valid <= '0;
      gq_bank <= '0;
      gq_addr <= '0;
      ln_overrun <= 1'b0;
      ln_hold <= 1'b0;
    end else begin
      gq_valid <= issue;
      ln_overrun <= returned & overrun;
      ln_hold <= stage_valid & ~released;
      if (issue) begin
        gq_row_valid <= stage_used;
        for (int j = 0; j < ROWS; j++) begin
          for (int k = 0; k < 3; k++) begin
            logic [9:0] word;
            word = stage_word + 10'(k);
            gq_bank[BANK_BITS * (3 * j + k) +: BANK_BITS] <= word[3:0] + {stage_rotation[j], 2'b00};
            gq_addr[BANK_ADDR_BITS * (3 * j + k) +: BANK_ADDR_BITS] <= stage_base[j] + BANK_ADDR_BITS'(word[9:4]);
          end
        end
      end
    end
  end

endmodule

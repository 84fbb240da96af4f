// ----------------------------------------------------------------------------
// inner_dec.sv   RS(182,172) row decoder for passes 1 and 2
// ----------------------------------------------------------------------------

module inner_dec
  import mantis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en_sync,
  output logic        idle,

  // pass 1 from ingest
  input  logic        p1_valid,
  input  logic [7:0]  p1_byte,
  input  logic        p1_erase,
  input  logic [7:0]  p1_col,
  input  logic [7:0]  p1_row,
  input  logic        p1_buf,
  input  logic        p1_row_end,
  output logic        p1_ready,
  output logic        p1_idle,

  // pass 2 jobs from the outer decoder
  input  logic        p2_req,
  input  logic        p2_buf,
  input  logic [7:0]  p2_row,
  output logic        p2_gnt,
  output logic        p2_done,
  output logic        p2_ok,

  // buffer client 1
  output logic        inr_req,
  output logic        inr_we,
  output logic        inr_buf,
  output logic [7:0]  inr_row,
  output logic [4:0]  inr_word,
  output logic [63:0] inr_wdata,
  output logic [7:0]  inr_wmask,
  input  logic        inr_gnt,
  input  logic [63:0] inr_rdata,
  input  logic        inr_rvalid,

  // row fail bits
  output logic        row_set,
  output logic        row_clr,
  output logic        row_buf,
  output logic [7:0]  row_idx
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_SOLVE,
    JOB_SEARCH,
    JOB_CORRECT,
    JOB_FINISH
  } job_state_t;

  job_state_t       state;
  logic             clear;
  logic             job_pass2;
  logic             job_buf;
  logic [7:0]       job_row;
  logic             job_fail;
  logic             favour_pass2;

  // pass-1 rows
  logic             p1_busy;
  logic             p1_pending;
  logic             p1_release;
  logic [9:0][7:0]  p1_syndromes;
  logic [9:0][7:0]  p1_locators;
  logic [3:0]       p1_erasures;
  logic             p1_job_buf;
  logic [7:0]       p1_job_row;

  // pass-2 rows
  logic             p2_pending;
  logic             p2_release;
  logic             p2_idle;
  logic             p2_job_buf;
  logic [7:0]       p2_job_row;
  logic [9:0][7:0]  p2_syndromes;
  logic             reader_req;
  logic             reader_gnt;
  logic [4:0]       reader_word;

  // decode core
  logic             take_pass1;
  logic             take_pass2;
  logic             solve_start;
  logic [9:0][7:0]  solve_syndromes;
  logic [3:0]       solve_erasures;
  logic             solved;
  logic             solver_idle;
  logic             clean;
  logic [10:0][7:0] lambda;
  logic [9:0][7:0]  omega;
  logic [3:0]       length;
  logic [3:0]       degree;
  logic [3:0]       erasures;
  logic [4:0]       errata_weight;
  logic             beyond_capacity;
  logic             search_start;
  logic             chien_step;
  logic             search_done;
  logic             search_idle;
  logic [3:0]       root_count;
  logic             fix_valid;
  logic [7:0]       fix_column;
  logic [7:0]       fix_value;
  logic             commit;
  logic             cancel;
  logic             correct_idle;
  logic             correct_req;
  logic             correct_we;
  logic [4:0]       correct_word;
  logic [63:0]      correct_wdata;
  logic [7:0]       correct_wmask;

  // march clear
  // A copy of the MBIST march flag, loaded from the same synchronized
  // bist_en and placed beside the decoder. It rises with bist_active, so the
  // decoder is idle from the second march cycle, and the flag's own tree to
  // the macros gains no loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= bist_en_sync;
  end

  // pass-1 syndromes
  inner_p1_syndrome u_p1_syndrome (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .p1_valid          (p1_valid),
    .p1_byte           (p1_byte),
    .p1_erase          (p1_erase),
    .p1_col            (p1_col),
    .p1_row            (p1_row),
    .p1_buf            (p1_buf),
    .p1_row_end        (p1_row_end),
    .p1_ready          (p1_ready),
    .pending_release   (p1_release),
    .pending_valid     (p1_pending),
    .pending_syndromes (p1_syndromes),
    .pending_locators  (p1_locators),
    .pending_erasures  (p1_erasures),
    .pending_buf       (p1_job_buf),
    .pending_row       (p1_job_row),
    .busy              (p1_busy)
  );

  // pass-2 syndromes
  inner_p2_syndrome u_p2_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .p2_req        (p2_req),
    .p2_buf        (p2_buf),
    .p2_row        (p2_row),
    .p2_gnt        (p2_gnt),
    .read_req      (reader_req),
    .read_gnt      (reader_gnt),
    .read_word     (reader_word),
    .rdata         (inr_rdata),
    .rvalid        (inr_rvalid),
    .job_release   (p2_release),
    .job_valid     (p2_pending),
    .job_buf       (p2_job_buf),
    .job_row       (p2_job_row),
    .job_syndromes (p2_syndromes),
    .idle          (p2_idle)
  );

  // Pass 1 goes first, but a waiting pass-2 row is taken after each pass-1
  // row so that it cannot starve.
  assign take_pass1      = (state == JOB_IDLE) & p1_pending & (~p2_pending | ~favour_pass2);
  assign take_pass2      = (state == JOB_IDLE) & p2_pending & ~take_pass1;
  assign solve_start     = take_pass1 | take_pass2;
  assign solve_syndromes = take_pass1 ? p1_syndromes : p2_syndromes;
  assign solve_erasures  = take_pass1 ? p1_erasures : 4'd0;
  assign p2_release      = take_pass2;
  assign p1_release      = (state == JOB_SOLVE) & solved & ~job_pass2;

  // errata locator
  inner_berlekamp u_berlekamp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .start            (solve_start),
    .start_syndromes  (solve_syndromes),
    .start_erasures   (solve_erasures),
    .erasure_locators (p1_locators),
    .chien_step       (chien_step),
    .solved           (solved),
    .clean            (clean),
    .lambda           (lambda),
    .omega            (omega),
    .length           (length),
    .degree           (degree),
    .erasures         (erasures),
    .idle             (solver_idle)
  );

  // A length above the degree means the corrected row would keep nonzero
  // syndromes, so the row fails before the search.
  assign errata_weight   = {length, 1'b0} - 5'(erasures);
  assign beyond_capacity = (length != degree) | (errata_weight > 5'd10);
  assign search_start    = (state == JOB_SOLVE) & solved & ~clean & ~beyond_capacity;

  // root search
  inner_chien u_chien (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .start      (search_start),
    .padded     (job_pass2),
    .lambda     (lambda),
    .omega      (omega),
    .chien_step (chien_step),
    .fix_valid  (fix_valid),
    .fix_column (fix_column),
    .fix_value  (fix_value),
    .done       (search_done),
    .root_count (root_count),
    .idle       (search_idle)
  );

  assign commit = (state == JOB_SEARCH) & search_done & (root_count == degree);
  assign cancel = (state == JOB_SEARCH) & search_done & (root_count != degree);

  // corrections
  inner_correct u_correct (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (solve_start | clear),
    .fix_valid  (fix_valid),
    .fix_column (fix_column),
    .fix_value  (fix_value),
    .commit     (commit),
    .cancel     (cancel),
    .idle       (correct_idle),
    .port_req   (correct_req),
    .port_we    (correct_we),
    .port_word  (correct_word),
    .port_wdata (correct_wdata),
    .port_wmask (correct_wmask),
    .port_gnt   (inr_gnt),
    .rdata      (inr_rdata),
    .rvalid     (inr_rvalid)
  );

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= JOB_IDLE;
      job_pass2    <= 1'b0;
      job_buf      <= 1'b0;
      job_row      <= 8'd0;
      job_fail     <= 1'b0;
      favour_pass2 <= 1'b0;
    end else begin
      case (state)
        JOB_IDLE: begin
          if (solve_start) begin
            state        <= JOB_SOLVE;
            job_pass2    <= take_pass2;
            job_buf      <= take_pass1 ? p1_job_buf : p2_job_buf;
            job_row      <= take_pass1 ? p1_job_row : p2_job_row;
            job_fail     <= 1'b0;
            favour_pass2 <= take_pass1;
          end
        end
        JOB_SOLVE: begin
          if (solved) begin
            if (clean || beyond_capacity) begin
              state    <= JOB_FINISH;
              job_fail <= ~clean;
            end else
              state <= JOB_SEARCH;
          end
        end
        JOB_SEARCH: begin
          if (search_done) begin
            state    <= JOB_CORRECT;
            job_fail <= cancel;
          end
        end
        JOB_CORRECT: begin
          if (correct_idle)
            state <= JOB_FINISH;
        end
        default: state <= JOB_IDLE;
      endcase

      if (clear)
        state <= JOB_IDLE;
    end
  end

  // results
  assign p1_idle = ~p1_busy & ((state == JOB_IDLE) | job_pass2);
  assign p2_done = (state == JOB_FINISH) & job_pass2;
  assign p2_ok   = ~job_fail;
  assign row_set = (state == JOB_FINISH) & ~job_pass2 & job_fail;
  assign row_clr = (state == JOB_FINISH) & job_pass2 & ~job_fail;
  assign row_buf = job_buf;
  assign row_idx = job_row;

  assign idle = (state == JOB_IDLE) & ~p1_busy & p2_idle & solver_idle & search_idle & ~correct_req;

  // client port, corrections ahead of pass-2 reads
  assign reader_gnt = inr_gnt & ~correct_req;
  assign inr_req    = correct_req | reader_req;
  assign inr_we     = correct_req & correct_we;
  assign inr_buf    = correct_req ? job_buf : p2_job_buf;
  assign inr_row    = correct_req ? job_row : p2_job_row;
  assign inr_word   = correct_req ? correct_word : reader_word;
  assign inr_wdata  = correct_wdata;
  assign inr_wmask  = inr_we ? correct_wmask : 8'h00;

endmodule

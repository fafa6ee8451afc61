// Testbench constants, failure reporting and record helpers
`timescale 1ns / 1ps

package vca_tb_pkg;

  // ring node and registers
  localparam logic [3:0] NODE = 4'd5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_OFS = 12'h002;
  localparam logic [11:0] REG_OFS_NOW = 12'h003;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h005;
  localparam logic [11:0] REG_MAP_ADDR = 12'h006;
  localparam logic [11:0] REG_MAP_LO = 12'h007;
  localparam logic [11:0] REG_MAP_HI = 12'h008;
  localparam logic [11:0] REG_CLASS_ADDR = 12'h009;
  localparam logic [11:0] REG_CLASS_DATA = 12'h00A;
  localparam logic [11:0] REG_CLASS_OF = 12'h010;
  localparam logic [11:0] REG_CONTACTS = 12'h020;
  localparam logic [11:0] REG_CANDIDATES = 12'h021;

  localparam logic [31:0] ID_VALUE = 32'h4E564341;

  // STATUS bits
  localparam int ST_CORE_READY = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_FLUSHING = 2;
  localparam int ST_FLUSH_DONE = 3;

  // case file limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_RECORDS = 32768;
  localparam int BEATS_PER_LINE = 256;
  localparam int LINES_PER_TILE_ROW = 64;

  // candidate record fields that the model leaves at 0
  localparam logic [63:0] KEY_MASK = 64'h000F_FFFC_003F_FFFF;

  // failure reporting
  bit keep_going = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
    end
    $display("ERROR at %0.3f ns: %s", $realtime, reason);
    if (!keep_going || error_count >= 20) begin
      $display("BENCH FAIL: %s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // register read masks; a register missing here reads 0
  function automatic logic [31:0] read_mask(logic [11:0] address);
    case (address)
      REG_CTRL:       return 32'h0000_0FFF;
      REG_OFS:        return 32'h03FF_03FF;
      REG_MAP_ADDR:   return 32'h0000_01FF;
      REG_MAP_LO:     return 32'hFFFF_FFFF;
      REG_MAP_HI:     return 32'hFFFF_FFFF;
      REG_CLASS_ADDR: return 32'h0000_003F;
      REG_CLASS_DATA: return 32'h0FFF_FFFF;
      default: begin
        if (address >= REG_CLASS_OF && address < REG_CLASS_OF + 8) begin
          return 32'h3F3F_3F3F;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_read_write(logic [11:0] address);
    return read_mask(address) != 0;
  endfunction

  // registers whose read value the bench does not model
  function automatic bit is_core_status(logic [11:0] address);
    return address == REG_OFS_NOW || address == REG_STATUS || address == REG_CMD
        || address == REG_CONTACTS || address == REG_CANDIDATES;
  endfunction

  // candidate record fields
  function automatic int rec_count(logic [63:0] r);  return int'(r[9:0]);   endfunction
  function automatic int rec_mean(logic [63:0] r);   return int'(r[21:10]); endfunction
  function automatic int rec_cmean(logic [63:0] r);  return int'(r[33:22]); endfunction
  function automatic int rec_class(logic [63:0] r);  return int'(r[39:34]); endfunction
  function automatic int rec_cid(logic [63:0] r);    return int'(r[44:40]); endfunction
  function automatic int rec_inst(logic [63:0] r);   return int'(r[49:45]); endfunction
  function automatic int rec_stripe(logic [63:0] r); return int'(r[51:50]); endfunction
  function automatic bit rec_open(logic [63:0] r);   return r[52];          endfunction
  function automatic bit rec_short(logic [63:0] r);  return r[53];          endfunction
  function automatic int rec_seq(logic [63:0] r);    return int'(r[63:54]); endfunction

  function automatic string rec_text(logic [63:0] r);
    return $sformatf("%016h (stripe %0d inst %0d cid %0d count %0d mean %0d class %0d cmean %0d open %0d short %0d seq %0d)",
                     r, rec_stripe(r), rec_inst(r), rec_cid(r), rec_count(r), rec_mean(r),
                     rec_class(r), rec_cmean(r), rec_open(r), rec_short(r), rec_seq(r));
  endfunction

  // class word {mean[11:0], open_margin[7:0], short_margin[7:0]}
  function automatic int word_mean(logic [27:0] w);  return int'(w[27:16]); endfunction
  function automatic int word_open(logic [27:0] w);  return int'(w[15:8]);  endfunction
  function automatic int word_short(logic [27:0] w); return int'(w[7:0]);   endfunction

  function automatic bit flags_open(int mean, int class_mean, int open_margin);
    return mean + 16 * open_margin < class_mean;
  endfunction

  function automatic bit flags_short(int mean, int class_mean, int short_margin);
    return mean > class_mean + 16 * short_margin;
  endfunction

  // class mean after one contact, rounded shift of the difference
  function automatic int class_step(int class_mean, int mean, int k);
    int difference;
    if (k == 0) begin
      return mean;
    end
    difference = mean - class_mean;
    return class_mean + ((difference + (1 << (k - 1))) >>> k);
  endfunction

  // OFS layout {6'b0, y[9:0], 6'b0, x[9:0]}
  function automatic string ofs_text(logic [31:0] value);
    return $sformatf("x %0d y %0d (1/16 px)", $signed(value[9:0]), $signed(value[25:16]));
  endfunction

endpackage

// Plain-write simulation model of fakeram7_256x32; the kit's model ORs each write into the old word
module fakeram7_256x32 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 32;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];
   reg [BITS-1:0] stuck_mask;
   reg [8*256-1:0] instance_path;
   reg [8*64-1:0] fault_text;
   integer fault_addr;
   integer fault_bit;
   integer j;

   // substring search in Verilog-2001, for simulators that take .v files as such
   function automatic path_contains;
      input [8*256-1:0] path;
      input [8*64-1:0] text;
      integer path_len;
      integer text_len;
      integer start;
      integer k;
      reg same;
      begin
         path_len = 0;
         for (k = 0; k < 256; k = k + 1)
            if (path[8*k +: 8] != 8'd0) path_len = k + 1;
         text_len = 0;
         for (k = 0; k < 64; k = k + 1)
            if (text[8*k +: 8] != 8'd0) text_len = k + 1;
         path_contains = 1'b0;
         if (text_len > 0) begin
            for (start = 0; start + text_len <= path_len; start = start + 1) begin
               same = 1'b1;
               for (k = 0; k < text_len; k = k + 1)
                  if (path[8*(start + k) +: 8] != text[8*k +: 8]) same = 1'b0;
               if (same) path_contains = 1'b1;
            end
         end
      end
   endfunction

   // fault injection
   // +mar_fault_macro=TEXT and +mar_fault_addr=N keep bit 0 of word N at 1 in each
   // instance whose path contains TEXT. +mar_fault_bit=B moves the bit to B, or to the
   // top bit of a narrower word.
   initial begin
      stuck_mask = {BITS{1'b0}};
      fault_addr = -1;
      fault_bit = 0;
      fault_text = 0;
      instance_path = 0;
      $sformat(instance_path, "%m");
      if ($value$plusargs("mar_fault_macro=%s", fault_text) && $value$plusargs("mar_fault_addr=%d", fault_addr)) begin
         if (!$value$plusargs("mar_fault_bit=%d", fault_bit) || fault_bit < 0)
            fault_bit = 0;
         if (fault_bit > BITS - 1)
            fault_bit = BITS - 1;
         if (path_contains(instance_path, fault_text)) begin
            stuck_mask[fault_bit] = 1'b1;
            $display("%m: bit %0d of word %0d stuck at 1", fault_bit, fault_addr);
         end else begin
            fault_addr = -1;
         end
      end
   end

   // access
   // An X on we_in or addr_in makes the whole array X, and rd_out is X after an edge
   // with ce_in low, as in the kit.
   always @(posedge clk) begin
      if (ce_in === 1'b1) begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end else begin
            if (we_in)
               mem[addr_in] <= wd_in;
            if (fault_addr >= 0 && addr_in == fault_addr[ADDR_WIDTH-1:0])
               rd_out <= mem[addr_in] | stuck_mask;
            else
               rd_out <= mem[addr_in];
         end
      end else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule

// Spicebush-HRE shared definitions
package hre_pkg;

  // Contexts, settled after trial synthesis (48 to 64 in steps of four)
  localparam int CONTEXTS = 64;
  localparam int MACROS = CONTEXTS / 4;
  localparam int CTX_W = 6;

  // Message buffer of one context: 2 KB in 64 words of 32 bytes
  localparam int MSG_MAX = 2048;
  localparam int LEN_W = 12;
  localparam int WORD_W = 6;
  localparam int WORDS = 64;

  // Buffer bank read latency, request cycle to data cycle: macro, channel register, bank register
  localparam int BANK_READ_LATENCY = 3;

  // Beats held between the input slice and the write unit
  localparam int PAYLOAD_BEATS = 7;

  // Record classes from the header checks
  localparam logic [1:0] CLASS_FRAGMENT = 2'd0;
  localparam logic [1:0] CLASS_MALFORMED = 2'd1;
  localparam logic [1:0] CLASS_SKIPPED = 2'd2;

  // Verdict codes
  localparam logic [2:0] VRD_ACCEPT = 3'd0;
  localparam logic [2:0] VRD_COMPLETE = 3'd1;
  localparam logic [2:0] VRD_STALE = 3'd2;
  localparam logic [2:0] VRD_RESTART = 3'd3;
  localparam logic [2:0] VRD_MALFORMED = 3'd4;
  localparam logic [2:0] VRD_RANGE_FULL = 3'd5;
  localparam logic [2:0] VRD_BUSY = 3'd6;
  localparam logic [2:0] VRD_SKIPPED = 3'd7;

  // Server name status on sni_tuser
  localparam logic [1:0] SNI_FOUND = 2'd0;
  localparam logic [1:0] SNI_NONE = 2'd1;
  localparam logic [1:0] SNI_ERROR = 2'd2;
  localparam logic [1:0] SNI_TRUNCATED = 2'd3;

  // Counters: verdict codes 0 to 7, then cuts and names
  localparam int COUNTERS = 10;
  localparam int COUNT_CUT = 8;
  localparam int COUNT_NAMES = 9;

  // Buffer macro that holds word w of context c: (c / 4 + w) mod M. Consecutive words lie in
  // consecutive macros, so a context's words share a macro only M words apart.
  function automatic logic [$clog2(MACROS)-1:0] bank_macro(input logic [CTX_W-1:0] ctx, input logic [WORD_W-1:0] word);
    int unsigned sum;
    sum = int'(ctx) / 4 + int'(word);
    return ($clog2(MACROS))'(sum % MACROS);
  endfunction

  // Address of word w of context c inside its macro: {c mod 4, w}. In macro m, the contexts of
  // one value of c mod 4 hold word w only in group (m - w) mod M, so each address serves one word.
  function automatic logic [7:0] bank_address(input logic [CTX_W-1:0] ctx, input logic [WORD_W-1:0] word);
    return {ctx[1:0], word};
  endfunction

endpackage

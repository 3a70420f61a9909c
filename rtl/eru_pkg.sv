// Shared widths, word formats and SEC-DED functions of the error-recovery unit

package eru_pkg;

  // Sizes
  localparam int CONTEXTS = 512;

  // Transport event kinds
  localparam logic [3:0] TEV_CONNECT_ACK = 4'h1;
  localparam logic [3:0] TEV_TARGET_ERROR = 4'h2;

  // Connect request kinds
  localparam logic [1:0] CONN_CONNECT = 2'd0;
  localparam logic [1:0] CONN_RECONNECT = 2'd1;

  // Completion status of a connect timeout with no retry left
  localparam logic [7:0] STATUS_TIMEOUT = 8'hF0;

  typedef enum logic [2:0] {
    CTX_FREE = 3'd0,
    CTX_CONNECTING = 3'd1,
    CTX_CONNECTED = 3'd2
  } ctx_state_e;

  typedef enum logic [2:0] {
    DEST_IDLE = 3'd0,
    DEST_CONNECTING = 3'd1,
    DEST_CONNECTED = 3'd2
  } dest_state_e;

  // Event kinds inside the core
  typedef enum logic [1:0] {
    EVENT_ENQUEUE = 2'd0,
    EVENT_ACK = 2'd1,
    EVENT_ERROR = 2'd2,
    EVENT_TIMEOUT = 2'd3
  } event_kind_e;

  // Destination work sent to the chain manager
  typedef enum logic [1:0] {
    CHAIN_ENQUEUE = 2'd0,
    CHAIN_ACK = 2'd1,
    CHAIN_RECONNECT = 2'd2,
    CHAIN_TEARDOWN = 2'd3
  } chain_kind_e;

  // Transport event
  typedef struct packed {
    logic [3:0] kind;
    logic [8:0] context_index;
    logic [7:0] generation;
    logic retryable;
    logic [7:0] code;
    logic [23:0] remote_id;
    logic [9:0] reserved;
  } tev_t;

  // Connect request
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] attempt;
    logic [8:0] dest;
    logic [8:0] context_index;
    logic [7:0] generation;
  } conn_request_t;

  // Context word, 120 data bits
  typedef struct packed {
    logic [52:0] reserved;
    logic [12:0] connect_time;
    logic [7:0] last_error;
    logic [23:0] remote_id;
    logic [3:0] retry;
    logic [5:0] count;
    logic [8:0] dest;
    logic [2:0] state;
  } ctx_word_t;

  // Destination word
  typedef struct packed {
    logic [2:0] spare;
    logic [2:0] state;
    logic [9:0] count;
    logic [8:0] tail;
    logic [8:0] head;
  } dest_word_t;

  // High word of a descriptor slot
  typedef struct packed {
    logic [41:0] zero;
    logic [7:0] desc_check;
    logic [4:0] next_check;
    logic [8:0] next;
  } desc_high_t;

  // One deadline, half of a sweeper word
  typedef struct packed {
    logic armed;
    logic [1:0] generation;
    logic [12:0] deadline;
  } deadline_t;

  // Event from the intake to the tracker. The info field holds the descriptor
  // of an enqueue, the remote id of an acknowledgment in bits 23:0, and the
  // code of an error or timeout in bits 7:0 with its retryable flag in bit 8.
  typedef struct packed {
    event_kind_e kind;
    logic [8:0] dest;
    logic [8:0] context_index;
    logic [7:0] generation;
    logic [63:0] info;
  } event_t;

  // Outcome of a SEC-DED check
  typedef struct packed {
    logic [119:0] data;
    logic corrected;
    logic uncorrectable;
  } ctx_decoded_t;

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
  } desc_decoded_t;

  typedef struct packed {
    logic [8:0] data;
    logic corrected;
    logic uncorrectable;
  } pointer_decoded_t;

  // Extended Hamming code
  //
  // Data bit i takes the i-th Hamming position in 1, 2, 3, ... that is not a
  // power of two; check bit j covers the positions with bit j set. The eighth
  // check bit is the parity of data and Hamming bits together. One function
  // serves the three widths: unused high data bits are zero and add nothing.

  function automatic logic [6:0] hamming_bits(input logic [119:0] data, input int width);
    logic [6:0] check;
    int index;
    check = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0 && index < width) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          if (position[bit_index]) begin
            check[bit_index] = check[bit_index] ^ data[index];
          end
        end
        index++;
      end
    end
    return check;
  endfunction

  // Flip the data bit named by a syndrome
  function automatic logic [119:0] hamming_flip(input logic [119:0] data, input logic [6:0] syndrome, input int width);
    logic [119:0] result;
    int index;
    result = data;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0 && index < width) begin
        if (syndrome == 7'(position)) begin
          result[index] = ~data[index];
        end
        index++;
      end
    end
    return result;
  endfunction

  // Context word: codeword bits 119:0 are the data, 126:120 the Hamming bits,
  // 127 the overall parity.

  function automatic logic [127:0] ctx_encode(input logic [119:0] data);
    logic [6:0] hamming;
    hamming = hamming_bits(data, 120);
    return {^{data, hamming}, hamming, data};
  endfunction

  // Syndrome stage: {overall parity, Hamming syndrome}
  function automatic logic [7:0] ctx_syndrome(input logic [127:0] code);
    logic [6:0] syndrome;
    syndrome = hamming_bits(code[119:0], 120) ^ code[126:120];
    return {^code, syndrome};
  endfunction

  // Correction stage
  function automatic ctx_decoded_t ctx_correct(input logic [119:0] data, input logic [7:0] syndrome);
    ctx_decoded_t result;
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome[7]) begin
      result.data = hamming_flip(data, syndrome[6:0], 120);
      result.corrected = 1'b1;
    end
    else if (syndrome[6:0] != '0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  function automatic ctx_decoded_t ctx_decode(input logic [127:0] code);
    return ctx_correct(code[119:0], ctx_syndrome(code));
  endfunction

  // Descriptor: 8 check bits {overall parity, Hamming bits 6:0}

  function automatic logic [7:0] desc_check(input logic [63:0] data);
    logic [6:0] hamming;
    hamming = hamming_bits({56'b0, data}, 64);
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [7:0] desc_syndrome(input logic [63:0] data, input logic [7:0] check);
    logic [6:0] syndrome;
    syndrome = hamming_bits({56'b0, data}, 64) ^ check[6:0];
    return {^{data, check}, syndrome};
  endfunction

  function automatic desc_decoded_t desc_correct(input logic [63:0] data, input logic [7:0] syndrome);
    desc_decoded_t result;
    logic [63:0] flipped;
    flipped = 64'(hamming_flip({56'b0, data}, syndrome[6:0], 64));
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome[7]) begin
      result.data = flipped;
      result.corrected = 1'b1;
    end
    else if (syndrome[6:0] != '0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  function automatic desc_decoded_t desc_decode(input logic [63:0] data, input logic [7:0] check);
    return desc_correct(data, desc_syndrome(data, check));
  endfunction

  // Next pointer: 5 check bits {overall parity, Hamming bits 3:0}

  function automatic logic [4:0] pointer_check(input logic [8:0] data);
    logic [3:0] hamming;
    hamming = 4'(hamming_bits({111'b0, data}, 9));
    return {^{data, hamming}, hamming};
  endfunction

  function automatic logic [4:0] pointer_syndrome(input logic [8:0] data, input logic [4:0] check);
    logic [3:0] hamming;
    hamming = 4'(hamming_bits({111'b0, data}, 9));
    return {^{data, check}, hamming ^ check[3:0]};
  endfunction

  function automatic pointer_decoded_t pointer_correct(input logic [8:0] data, input logic [4:0] syndrome);
    pointer_decoded_t result;
    logic [8:0] flipped;
    flipped = 9'(hamming_flip({111'b0, data}, {3'b0, syndrome[3:0]}, 9));
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (syndrome[4]) begin
      result.data = flipped;
      result.corrected = 1'b1;
    end
    else if (syndrome[3:0] != '0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  function automatic pointer_decoded_t pointer_decode(input logic [8:0] data, input logic [4:0] check);
    return pointer_correct(data, pointer_syndrome(data, check));
  endfunction

endpackage

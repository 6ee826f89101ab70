package decap_pkg;

  localparam int WINDOW_BYTES = 128;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int BEAT_BITS = 512;
  localparam int RECORD_BITS = 512;
  localparam int CLASS_ENTRIES = 16;

  // class table entry, register bits 27:24, 21:16 and 15:0
  typedef struct packed {
    logic [3:0]  class_id;
    logic [5:0]  kinds;
    logic [15:0] value;
  } class_entry_t;

  localparam int KIND_ETHERTYPE = 0;
  localparam int KIND_IP_PROTOCOL = 1;
  localparam int KIND_IP_INNER = 2;
  localparam int KIND_GTP_TYPE = 3;
  localparam int KIND_UDP_DESTINATION = 4;
  localparam int KIND_UDP_SOURCE = 5;

  // descriptor, as stored in the descriptor SRAM
  typedef struct packed {
    logic [2:0] next_ctx;
    logic [1:0] terminal;
    logic [1:0] class0;
    logic       mbz_ver;
    logic [7:0] mbz_mask;
    logic [2:0] id_need_bit;
    logic       id_need_en;
    logic [2:0] id_shift_bit;
    logic       id_shift_en;
    logic [2:0] id_kind;
    logic [2:0] id_place;
    logic [3:0] ovr_class;
    logic [2:0] ovr_bit;
    logic       ovr_sense;
    logic [2:0] nxt_kind;
    logic [3:0] nxt_place;
    logic [2:0] ip_kind;
    logic [2:0] len_mode;
    logic [7:0] len_mask;
    logic [1:0] flag_place;
    logic [2:0] fixed_len;
  } descriptor_t;

  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_OVERLONG = 4'd1;
  localparam logic [3:0] REASON_ETHERTYPE = 4'd2;
  localparam logic [3:0] REASON_PAST_WINDOW = 4'd3;
  localparam logic [3:0] REASON_IP_HEADER = 4'd4;
  localparam logic [3:0] REASON_GTP_EXTENSION = 4'd5;
  localparam logic [3:0] REASON_MUST_BE_ZERO = 4'd6;
  localparam logic [3:0] REASON_DESCRIPTOR = 4'd7;
  localparam logic [3:0] REASON_TOO_DEEP = 4'd8;
  localparam logic [3:0] REASON_TRANSPORT = 4'd9;
  localparam logic [3:0] REASON_EXTENSION = 4'd10;

  // state of one window's walk, carried from element to element
  typedef struct packed {
    logic             valid;
    logic             done;
    logic             flag;
    logic [3:0]       reason;
    logic             capture_port;
    logic [7:0]       length;
    logic [7:0]       offset;
    logic [6:0]       address;
    logic [3:0]       depth;
    logic             ip_valid;
    logic             ipv6;
    logic [7:0]       ip_offset;
    logic [7:0]       protocol;
    logic [7:0]       l4_offset;
    logic             fragment;
    logic             esp;
    logic [1:0]       id_count;
    logic             id_overflow;
    logic [2:0][31:0] id;
    logic [2:0][2:0]  id_kind;
  } walk_t;

  // inner tuple and walk summary, from the extractor to the hash
  typedef struct packed {
    logic              valid;
    logic              flag;
    logic              tuple;
    logic              ports;
    logic              ipv6;
    logic              esp;
    logic              fragment;
    logic              id_overflow;
    logic              capture_port;
    logic [3:0]        reason;
    logic [3:0]        depth;
    logic [7:0]        protocol;
    logic [7:0]        length;
    logic [127:0]      source_address;
    logic [127:0]      destination_address;
    logic [15:0]       source_port;
    logic [15:0]       destination_port;
    logic [2:0][31:0]  id;
    logic [2:0][2:0]   id_kind;
    logic [7:0]        ip_offset;
    logic [7:0]        l4_offset;
  } extract_t;

endpackage

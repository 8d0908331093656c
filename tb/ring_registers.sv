package ring_registers;

  import ring_finder_pkg::*;

  localparam int NODES = 5;                   // top node and four partitions

  // TOP REGISTERS
  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] STATUS = 8'h01;
  localparam bit [7:0] BIST_INJECT = 8'h02;
  localparam bit [7:0] BIST_CYCLES = 8'h03;
  localparam bit [7:0] EVENTS = 8'h04;
  localparam bit [7:0] RESULT = 8'hff;

  localparam int ENABLE = 0;                  // CONTROL bits
  localparam int HOLD = 1;
  localparam int BIST_START = 2;

  localparam int IDLE = 0;                    // STATUS bits
  localparam int BIST_BUSY = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_FAIL = 3;
  localparam int FAIL_MASK = 4;
  localparam int EMPTY = 10;
  localparam int CLEARING = 11;

  localparam int MACROS = 6;

  // PARTITION REGISTERS
  localparam bit [7:0] PARTITION_STATUS = 8'he0;
  localparam int MASK_WORDS = (MASK_BITS + 15) / 16;

  function automatic bit [7:0] mask_address(int k, int w);
    return 8'(16 * k + w);
  endfunction

  function automatic bit [7:0] threshold_address(int k);
    return 8'(8'hf0 + k);
  endfunction

  // FRAMES
  function automatic bit [31:0] ring_frame(bit write, int node, bit [7:0] address, bit [15:0] data);
    return {write, node[2:0], address, data, 4'b0000};
  endfunction

  function automatic string frame_text(bit [31:0] value);
    return $sformatf("%s node %0d address %02h data %04h done %0d error %0d", value[31] ? "write" : "read",
                     value[30:28], value[27:20], value[19:4], value[1], value[0]);
  endfunction

  typedef enum int {
    EXPECT_OK,                                // posted and executed
    EXPECT_REFUSED,                           // posted and refused by the core
    EXPECT_BUSY,                              // answered with the error bit at the node
    EXPECT_PASS,                              // no such node, returns unchanged
    EXPECT_ANY                                // outcome recorded only
  } expectation_t;

  // One frame slot on the ring, filled in when the frame leaves the ring or is lost.
  class ring_slot;
    bit valid;
    bit [31:0] frame;
    bit sent;
    longint sent_cycle;                       // clk cycle in which the frame was driven
    bit complete;
    bit dropped;
    bit [31:0] response;

    function new(bit is_valid, bit [31:0] value);
      valid = is_valid;
      frame = value;
      sent = 0;
      complete = !is_valid;
      dropped = 0;
      response = '0;
    endfunction
  endclass

  class ring_access;
    bit is_write;
    int node_number;
    bit [7:0] register_address;
    bit [15:0] value;
    expectation_t expected;
    bit retry_busy;

    ring_slot request;
    ring_slot result;

    function new(bit write_flag, int node_index, bit [7:0] address_value, bit [15:0] data_value, expectation_t expectation_value);
      is_write = write_flag;
      node_number = node_index;
      register_address = address_value;
      value = data_value;
      expected = expectation_value;
      retry_busy = 0;
    endfunction

    function string text();
      return $sformatf("%s node %0d address %02h data %04h", is_write ? "write" : "read", node_number, register_address, value);
    endfunction

    function bit sent();
      if (request == null)
        return 1'b0;
      return request.sent;
    endfunction

    function bit dropped();
      if (request.dropped)
        return 1'b1;
      if (result == null)
        return 1'b0;
      return result.dropped;
    endfunction

    function bit busy();
      return !request.dropped && request.response[0] && !request.response[1];
    endfunction

    function bit posted();
      return !request.dropped && request.response[1] && !request.response[0];
    endfunction

    function bit finished();
      if (!posted() || result == null)
        return 1'b0;
      return !result.dropped && result.response[1];
    endfunction

    function bit accepted();
      if (!finished())
        return 1'b0;
      return !result.response[0];
    endfunction

    function bit refused();
      if (!finished())
        return 1'b0;
      return result.response[0];
    endfunction

    function bit [15:0] read_data();
      if (result == null)
        return 16'h0000;
      return result.response[19:4];
    endfunction
  endclass

  // Constructor arguments are plain variables here, since one of the simulators loses a function call given to new.
  function automatic ring_slot new_slot(bit is_valid, bit [31:0] value);
    ring_slot slot;
    slot = new(is_valid, value);
    return slot;
  endfunction

  function automatic ring_access new_access(bit write_flag, int node_index, bit [7:0] address_value, bit [15:0] data_value,
                                            expectation_t expectation_value);
    ring_access access;
    access = new(write_flag, node_index, address_value, data_value, expectation_value);
    return access;
  endfunction

  // SERVICE JOB
  class ring_job;
    ring_access accesses [$];

    function new(ring_access job_list [$]);
      accesses = job_list;
    endfunction
  endclass

endpackage

// Geyser-VFU reference model
`timescale 1ns/1ps
package geyser_vfu_reference;

  typedef struct packed {
    logic        reserved;
    logic [11:0] offset;
    logic [7:0]  dest;
    logic [9:0]  index;
    logic        opcode;
    logic [31:0] mask;
  } instruction_t;

  typedef struct packed {
    logic [24:0] reserved;
    logic [1:0]  components;
    logic [2:0]  number_type;
    logic [1:0]  size;
    logic [15:0] stride;
    logic [31:0] count;
    logic [47:0] base;
  } descriptor_t;

  localparam int OPCODE_FETCH = 0;
  localparam int OPCODE_INVALIDATE = 1;

  localparam int REGISTER_TABLE_BASE_LO = 0;
  localparam int REGISTER_TABLE_BASE_HI = 1;
  localparam int REGISTER_CONTROL = 2;
  localparam int REGISTER_STATUS = 3;

  localparam int STATUS_ORDER = 1;
  localparam int STATUS_DROPPED = 2;

  // Error count for the whole bench
  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 60) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Memory: lines that a test wrote, else a hash of the address
  logic [63:0] memory_seed = 64'h5DEECE66D_1234567;
  logic [511:0] written_lines [logic [41:0]];

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] read_line(logic [41:0] line);
    logic [511:0] data;
    if (written_lines.exists(line)) begin
      return written_lines[line];
    end
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix64({line, word[2:0], 19'd0} ^ memory_seed);
    end
    return data;
  endfunction

  function automatic logic [7:0] read_byte(logic [47:0] address);
    logic [511:0] line;
    line = read_line(address[47:6]);
    return line[8*address[5:0] +: 8];
  endfunction

  // A descriptor is 16 bytes on a 16-byte boundary, since the table base is line aligned, so it
  // lies in one line. Each is read and written as a whole, which keeps the compiled bench small.
  function automatic void write_descriptor(logic [47:0] table_base, int index, descriptor_t descriptor);
    logic [47:0] address;
    logic [511:0] line;
    address = table_base + 48'(16 * index);
    if (address[3:0] != 0) begin
      fail($sformatf("descriptor %0d at %h is not on a 16-byte boundary", index, address));
    end
    line = read_line(address[47:6]);
    line[128*address[5:4] +: 128] = descriptor;
    written_lines[address[47:6]] = line;
  endfunction

  function automatic descriptor_t read_descriptor(logic [47:0] table_base, int index);
    logic [47:0] address;
    logic [511:0] line;
    address = table_base + 48'(16 * index);
    line = read_line(address[47:6]);
    return line[128*address[5:4] +: 128];
  endfunction

  // Round a double to single precision, nearest even. Callers pass zero or
  // numbers of magnitude 2**-16 to 1, so no subnormal or overflow case arises.
  function automatic logic [31:0] double_to_single(real value);
    logic [63:0] bits;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [31:0] result;
    logic round_bit;
    logic sticky;
    bits = $realtobits(value);
    exponent = bits[62:52];
    fraction = bits[51:0];
    if (exponent == 0) begin
      return {bits[63], 31'd0};
    end
    result = {bits[63], 8'(int'(exponent) - 1023 + 127), fraction[51:29]};
    round_bit = fraction[28];
    sticky = |fraction[27:0];
    if (round_bit && (sticky || result[0])) begin
      result = result + 32'd1;
    end
    return result;
  endfunction

  function automatic logic [31:0] unorm_to_single(logic [31:0] code, int width);
    real quotient;
    quotient = real'(longint'(code)) / (2.0 ** width - 1.0);
    return double_to_single(quotient);
  endfunction

  function automatic logic [31:0] snorm_to_single(logic [31:0] code, int width);
    longint value;
    real quotient;
    value = longint'(code);
    if (code[width-1]) begin
      value = value - (longint'(1) << width);
    end
    quotient = real'(value) / (2.0 ** (width - 1) - 1.0);
    if (quotient < -1.0) begin
      quotient = -1.0;
    end
    return double_to_single(quotient);
  endfunction

  function automatic logic [31:0] half_to_single(logic [15:0] half);
    logic sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    int leading;
    logic [22:0] mantissa;
    sign = half[15];
    exponent = half[14:10];
    fraction = half[9:0];

    // Infinity and NaN
    if (exponent == 5'd31) begin
      if (fraction == 0) begin
        return {sign, 8'hFF, 23'd0};
      end
      return {sign, 8'hFF, fraction | 10'h200, 13'd0};
    end

    // Zero and subnormals
    if (exponent == 0) begin
      if (fraction == 0) begin
        return {sign, 31'd0};
      end
      leading = 9;
      while (!fraction[leading]) begin
        leading = leading - 1;
      end
      mantissa = 23'(fraction) << (23 - leading);
      return {sign, 8'(leading - 24 + 127), mantissa};
    end

    return {sign, 8'(int'(exponent) - 15 + 127), fraction, 13'd0};
  endfunction

  // Convert one component of width bits, as the specification's Conversion table says
  function automatic logic [31:0] convert(logic [31:0] code, int width, int number_type);
    logic [31:0] field;
    field = (width == 32) ? code : (code & ((32'd1 << width) - 32'd1));
    case (number_type)
      0: return (width == 32) ? field : unorm_to_single(field, width);
      1: return (width == 32) ? field : snorm_to_single(field, width);
      3: begin
        if (width == 32 || !field[width-1]) begin
          return field;
        end
        return field | ~((32'd1 << width) - 32'd1);
      end
      4: begin
        if (width == 32) begin
          return field;
        end
        if (width == 16) begin
          return half_to_single(field[15:0]);
        end
        return unorm_to_single(field, width);
      end
      default: return field;
    endcase
  endfunction

  // Expected requests and writebacks of one fetch
  class fetch_expectation;
    logic [41:0] lines [$];
    int components;
    logic [7:0] dest;
    logic [31:0] mask;
    logic [31:0] live;
    logic [31:0] straddle;
    logic [41:0] part_line [32];
    int heads;
    logic [1023:0] data [4];

    function void add_line(logic [41:0] line);
      foreach (lines[i]) begin
        if (lines[i] == line) begin
          return;
        end
      end
      lines.push_back(line);
    endfunction

    function void build(instruction_t instruction, logic [1023:0] indices, descriptor_t descriptor);
      int size_bytes;
      int element_bytes;
      int number_type;
      logic [31:0] index;
      logic [47:0] address;
      logic [47:0] byte_address;
      logic [31:0] code;
      int width;

      lines.delete();
      components = int'(descriptor.components) + 1;
      dest = instruction.dest;
      mask = instruction.mask;
      live = 0;
      straddle = 0;
      for (int c = 0; c < 4; c++) begin
        data[c] = '0;
      end
      size_bytes = (descriptor.size == 0) ? 1 : (descriptor.size == 1) ? 2 : 4;
      element_bytes = (descriptor.size == 3) ? 4 : components * size_bytes;
      number_type = int'(descriptor.number_type);

      for (int lane = 0; lane < 32; lane++) begin
        index = indices[32*lane +: 32];
        if (!instruction.mask[lane] || index >= descriptor.count) begin
          continue;
        end
        live[lane] = 1'b1;

        // Element address, aligned down to its component size
        address = descriptor.base + 48'(index) * 48'(descriptor.stride) + 48'(instruction.offset);
        if (descriptor.size == 1) begin
          address[0] = 1'b0;
        end
        if (descriptor.size >= 2) begin
          address[1:0] = 2'b00;
        end

        // Parts in coalescing order
        part_line[lane] = address[47:6];
        add_line(address[47:6]);
        if (int'(address[5:0]) + element_bytes > 64) begin
          straddle[lane] = 1'b1;
          add_line(address[47:6] + 42'd1);
        end

        // Components
        for (int c = 0; c < components; c++) begin
          code = 0;
          if (descriptor.size == 3) begin
            for (int i = 0; i < 4; i++) begin
              code[8*i +: 8] = read_byte(address + 48'(i));
            end
            case (c)
              0: begin code = code & 32'h3FF; width = 10; end
              1: begin code = (code >> 10) & 32'h3FF; width = 10; end
              2: begin code = (code >> 20) & 32'h3FF; width = 10; end
              default: begin code = code >> 30; width = 2; end
            endcase
          end else begin
            for (int i = 0; i < size_bytes; i++) begin
              byte_address = address + 48'(c * size_bytes + i);
              code[8*i +: 8] = read_byte(byte_address);
            end
            width = 8 * size_bytes;
          end
          data[c][32*lane +: 32] = convert(code, width, number_type);
        end
      end
      count_heads();
    endfunction

    // Run heads as the specification's coalescing order marks them. When every line has exactly
    // one head, no pick is ever dropped.
    function void count_heads();
      logic repeat_part;
      heads = 0;
      for (int lane = 0; lane < 32; lane++) begin
        if (!live[lane]) begin
          continue;
        end
        repeat_part = lane > 0 && live[lane-1]
                      && (part_line[lane] == part_line[lane-1]
                          || (straddle[lane-1] && part_line[lane] == part_line[lane-1] + 42'd1));
        heads = heads + (repeat_part ? 0 : 1);
        if (straddle[lane]) begin
          repeat_part = lane > 0 && straddle[lane-1] && part_line[lane] == part_line[lane-1];
          heads = heads + (repeat_part ? 0 : 1);
        end
      end
    endfunction
  endclass

  // Instruction and descriptor fields
  function automatic instruction_t make_fetch(int index, logic [31:0] mask, logic [7:0] dest, logic [11:0] offset);
    instruction_t instruction;
    instruction = '0;
    instruction.mask = mask;
    instruction.opcode = 1'b0;
    instruction.index = 10'(index);
    instruction.dest = dest;
    instruction.offset = offset;
    return instruction;
  endfunction

  function automatic descriptor_t make_descriptor(logic [47:0] base, logic [31:0] count, logic [15:0] stride,
                                                  int size, int number_type, int components);
    descriptor_t descriptor;
    descriptor = '0;
    descriptor.base = base;
    descriptor.count = count;
    descriptor.stride = stride;
    descriptor.size = 2'(size);
    descriptor.number_type = 3'(number_type);
    descriptor.components = 2'(components - 1);
    return descriptor;
  endfunction

endpackage

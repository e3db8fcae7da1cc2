// Reference results for the top testbench's own queries

module fpi_tb_reference;

  import fpi_pkg::*;

  localparam int POINTS = 8 * 64 * SLOTS;
  localparam logic [25:0] NO_DISTANCE = '1;

  typedef struct {
    int x;
    int y;
    int z;
    int index;
  } point_t;

  // Keep the memories that the last well-formed load wrote
  logic [255:0] bank [0:7][0:63];
  logic [255:0] feature [0:3][0:255];
  logic [15:0] tree_word [0:127];
  point_t points [0:POINTS-1];
  int point_count;

  // Keep one split a node tests, with a point that reaches it
  point_t split_point [$];
  int split_axis [$];
  int split_value [$];
  logic well_formed;

  // Keep the packet being parsed
  logic [7:0] packet_kind;
  int packet_target;
  int packet_start;
  int packet_length;
  int packet_received;

  initial begin
    well_formed = 1'b1;
    point_count = 0;
    packet_length = 0;
    packet_received = 0;
  end

  function automatic void begin_load();
    well_formed = 1'b1;
    packet_length = 0;
    packet_received = 0;
  endfunction

  // Write the payload of a well-formed stream, and give up on anything else
  function automatic void take(logic last, logic [255:0] data);
    if (packet_received < packet_length) begin
      case (packet_kind)
        PACKET_BANK: begin
          bank[packet_target][packet_start + packet_received] = data;
        end
        PACKET_FEATURE: begin
          feature[packet_target][packet_start + packet_received] = data;
        end
        default: begin
          for (int word = 0; word < 16; word++) begin
            tree_word[16 * (packet_start + packet_received) + word] = data[16 * word +: 16];
          end
        end
      endcase
      packet_received = packet_received + 1;
      if (last != (packet_received == packet_length)) begin
        well_formed = 1'b0;
      end
      return;
    end
    packet_kind = data[39:32];
    packet_target = int'(data[47:40]);
    packet_start = int'(data[55:48]);
    packet_length = int'(data[71:56]);
    packet_received = 0;
    if (data[31:0] != LOAD_MARKER || packet_kind > PACKET_COMMIT || (packet_length == 0) != last
        || (packet_kind == PACKET_BANK && (packet_target > 7 || packet_start + packet_length > 64))
        || (packet_kind == PACKET_FEATURE && (packet_target > 3 || packet_start + packet_length > 256))
        || (packet_kind == PACKET_TREE && packet_start + packet_length > 8)
        || (packet_kind <= PACKET_TREE && packet_kind != PACKET_NOP && packet_length == 0)
        || ((packet_kind == PACKET_NOP || packet_kind >= PACKET_BEGIN) && packet_length != 0)) begin
      well_formed = 1'b0;
      packet_length = 0;
    end
  endfunction

  // Collect the points of every subtree that a valid descriptor reaches
  function automatic void collect_points();
    int heaps [$];
    int rows [$];

    point_count = 0;
    split_point.delete();
    split_axis.delete();
    split_value.delete();
    heaps.push_back(1);
    while (heaps.size() > 0) begin
      int heap;
      int depth;
      logic [15:0] descriptor;

      heap = heaps.pop_back();
      depth = $clog2(heap + 1) - 1;
      if (depth < 6 && tree_word[heap][1:0] != AXIS_LEAF) begin
        heaps.push_back(2 * heap);
        heaps.push_back(2 * heap + 1);
        continue;
      end
      descriptor = tree_word[64 + heap * (1 << (6 - depth)) - 64];
      if (!descriptor[0]) begin
        continue;
      end
      rows.delete();
      rows.push_back(int'(descriptor[9:4]));
      for (int visits = 0; visits < 64 && rows.size() > 0; visits++) begin
        int row;
        logic [255:0] node;
        int count;

        row = rows.pop_back();
        node = bank[int'(descriptor[3:1])][row];
        count = int'(node[232:230]) > SLOTS ? SLOTS : int'(node[232:230]);
        for (int slot = 0; slot < count; slot++) begin
          points[point_count].x = int'(node[46 * slot +: 12]);
          points[point_count].y = int'(node[46 * slot + 12 +: 12]);
          points[point_count].z = int'(node[46 * slot + 24 +: 12]);
          points[point_count].index = int'(node[46 * slot + 36 +: 10]);
          point_count = point_count + 1;
        end
        if (node[234:233] != AXIS_LEAF && int'(node[252:247]) <= 62 && row < 63) begin
          rows.push_back(int'(node[252:247]));
          rows.push_back(row + 1);
          if (count > 0) begin
            split_point.push_back(points[point_count - count]);
            split_axis.push_back(int'(node[234:233]));
            split_value.push_back(int'(node[246:235]));
          end
        end
      end
    end
  endfunction

  // Add the upper nodes, each with the first point that passes it
  function automatic void collect_upper_splits();
    logic seen [1:63];

    for (int heap = 1; heap < 64; heap++) begin
      seen[heap] = 1'b0;
    end
    for (int point = 0; point < point_count; point++) begin
      int heap;
      int coordinate;

      heap = 1;
      while (heap < 64 && tree_word[heap][1:0] != AXIS_LEAF) begin
        case (tree_word[heap][1:0])
          2'd0: coordinate = points[point].x;
          2'd1: coordinate = points[point].y;
          default: coordinate = points[point].z;
        endcase
        if (!seen[heap]) begin
          seen[heap] = 1'b1;
          split_point.push_back(points[point]);
          split_axis.push_back(int'(tree_word[heap][1:0]));
          split_value.push_back(int'(tree_word[heap][13:2]));
        end
        heap = coordinate < int'(tree_word[heap][13:2]) ? 2 * heap : 2 * heap + 1;
      end
    end
  endfunction

  function automatic void reciprocal(longint value, output longint quotient, output int exponent);
    longint normal;

    exponent = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        exponent = bit_index;
      end
    end
    normal = exponent >= 15 ? value >>> (exponent - 15) : value <<< (15 - exponent);
    quotient = (longint'(1) <<< 31) / normal;
  endfunction

  // Nearest three by (distance, index), then the weights and the blend of the interface
  function automatic logic [272:0] result(logic [63:0] query);
    longint distance [0:2];
    int index [0:2];
    longint quotient [0:2];
    int exponent [0:2];
    longint share [0:2];
    longint weight [0:2];
    longint sum_quotient;
    int sum_exponent;
    logic [255:0] data;

    for (int entry = 0; entry < 3; entry++) begin
      distance[entry] = longint'(NO_DISTANCE);
      index[entry] = 1023;
    end
    for (int point = 0; point < point_count; point++) begin
      longint dx;
      longint dy;
      longint dz;
      longint candidate;

      dx = points[point].x - int'(query[11:0]);
      dy = points[point].y - int'(query[23:12]);
      dz = points[point].z - int'(query[35:24]);
      candidate = dx * dx + dy * dy + dz * dz;
      for (int entry = 0; entry < 3; entry++) begin
        if (candidate < distance[entry] || (candidate == distance[entry] && points[point].index < index[entry])) begin
          for (int later = 2; later > entry; later--) begin
            distance[later] = distance[later - 1];
            index[later] = index[later - 1];
          end
          distance[entry] = candidate;
          index[entry] = points[point].index;
          break;
        end
      end
    end
    if (distance[0] == longint'(NO_DISTANCE)) begin
      return {1'b1, query[51:36], 256'd0};
    end

    for (int entry = 0; entry < 3; entry++) begin
      if (distance[entry] != longint'(NO_DISTANCE)) begin
        reciprocal(distance[entry] < 1 ? 1 : distance[entry], quotient[entry], exponent[entry]);
      end
    end
    for (int entry = 0; entry < 3; entry++) begin
      share[entry] = distance[entry] == longint'(NO_DISTANCE) ? 0 : quotient[entry] >>> (exponent[entry] - exponent[0]);
    end
    reciprocal(share[0] + share[1] + share[2], sum_quotient, sum_exponent);
    for (int entry = 1; entry < 3; entry++) begin
      weight[entry] = (share[entry] * sum_quotient + (longint'(1) <<< (sum_exponent - 1))) >>> sum_exponent;
    end
    weight[0] = 65536 - weight[1] - weight[2];

    for (int channel = 0; channel < 32; channel++) begin
      longint total;
      longint value;

      total = 0;
      for (int entry = 0; entry < 3; entry++) begin
        if (distance[entry] != longint'(NO_DISTANCE)) begin
          total += weight[entry] * longint'($signed(feature[index[entry] >> 8][index[entry] & 255][8 * channel +: 8]));
        end
      end
      value = (total + 32768) >>> 16;
      value = value > 127 ? 127 : (value < -128 ? -128 : value);
      data[8 * channel +: 8] = value[7:0];
    end
    return {1'b0, query[51:36], data};
  endfunction

endmodule

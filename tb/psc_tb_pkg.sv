// Stimulus functions of psc_tb
package psc_tb_pkg;

  import psc_pkg::*;
  import psc_model_pkg::*;

  typedef struct {
    logic [TAG_W-1:0] tag;
    vector_t          data;
    int               not_before;
  } drain_item_t;

  // Vectors waiting to be offered on each drain port
  class drain_queues;

    drain_item_t items [PORTS][$];

    function void push(int port, logic [TAG_W-1:0] tag, vector_t data, int not_before);
      items[port].push_back('{tag: tag, data: data, not_before: not_before});
    endfunction

    function bit due(int port, int at_edge);
      return items[port].size() > 0 && items[port][0].not_before <= at_edge;
    endfunction

    function drain_item_t head(int port);
      return items[port][0];
    endfunction

    function void pop(int port);
      void'(items[port].pop_front());
    endfunction

    function int size(int port);
      return items[port].size();
    endfunction

    function bit empty();
      for (int p = 0; p < PORTS; p++) begin
        if (items[p].size() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void drop(int port);
      items[port].delete();
    endfunction

  endclass

  class stimulus;

    static function vector_t random_vector();
      vector_t value;
      for (int lane = 0; lane < LANES; lane++) begin
        value[LANE_W*lane +: LANE_W] = $urandom;
      end
      return value;
    endfunction

    // One bit per vector, so that sums show which vectors reached a row
    static function vector_t unit_vector(int index);
      vector_t value;
      value = '0;
      value[index % VECTOR_W] = 1'b1;
      return value;
    endfunction

    // Tag whose destination is {bank, row} under the given settings
    static function bit find_tag(settings_t value, int bank, int row, int alias_bits, output logic [TAG_W-1:0] tag);
      tag = '0;
      for (int t = 0; t < BANKS; t++) begin
        if (int'(value.bank_map[2*t +: 2]) == bank) begin
          tag = {5'(alias_bits), 7'((row - int'(value.bank_base[bank])) & 7'h7F), 2'(t)};
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function int destination_under(logic [7:0] bank_map, logic [3:0][6:0] bank_base, logic [TAG_W-1:0] tag);
      int bank;
      bank = int'(bank_map[2*tag[1:0] +: 2]);
      return bank * ROWS + ((int'(tag[8:2]) + int'(bank_base[bank])) % ROWS);
    endfunction

  endclass

endpackage

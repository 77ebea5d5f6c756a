package bonito_bpu_program_pkg;

  typedef enum int {NEVER, ALWAYS, LOOP, EXIT_TAKEN, RANDOM, PERIODIC, CONTRARY, FIRST_TAKEN} behaviour_t;

  // xorshift, so that every simulator draws the same outcomes
  class bonito_bpu_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return next() % limit;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one fetch block of the simulated program and the outcomes of its branches
  class bonito_bpu_program_block;
    bit [42:0]  address;
    bit [7:0]   mask;
    behaviour_t behaviour [4];
    int         length [4];
    bit [15:0]  outcomes [4];
    int         count [4];

    // blocks that the program goes on to, when it follows its predictions
    bonito_bpu_program_block taken_target;
    bonito_bpu_program_block fall_through;

    function new(bit [42:0] block_address, bit [7:0] block_mask);
      address = block_address;
      mask = block_mask;
      for (int k = 0; k < 4; k++) begin
        behaviour[k] = NEVER;
        length[k] = 1;
        outcomes[k] = 0;
        count[k] = 0;
      end
    endfunction

    function void set(int slot, behaviour_t kind, int period = 1, bit [15:0] pattern = 0);
      behaviour[slot] = kind;
      length[slot] = period;
      outcomes[slot] = pattern;
    endfunction

    function bit outcome(int slot, bonito_bpu_random random, bit predicted);
      bit taken;
      case (behaviour[slot])
        NEVER:       taken = 0;
        ALWAYS:      taken = 1;
        LOOP:        taken = (count[slot] % length[slot]) != length[slot] - 1;
        EXIT_TAKEN:  taken = (count[slot] % length[slot]) == length[slot] - 1;
        RANDOM:      taken = random.chance(length[slot]);
        PERIODIC:    taken = outcomes[slot][count[slot] % length[slot]];
        CONTRARY:    taken = !predicted;
        FIRST_TAKEN: taken = (count[slot] == 0) || random.chance(length[slot]);
        default:     taken = 0;
      endcase
      count[slot]++;
      return taken;
    endfunction
  endclass

endpackage

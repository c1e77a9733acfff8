// Shared constants and schedule of the matting alpha refiner
package mar_pkg;

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // Solver step geometry
  //
  // A step computes OUTPUTS sums of TERMS products each on ceil(products / S)
  // multipliers. The multipliers form lanes of step_group() multipliers; a lane
  // finishes one output every step_span() cycles, adding the products of its
  // multipliers and, where an output spans several cycles, its accumulator.
  // Output r runs in lane r mod lanes, as the (r / lanes)-th output of that lane.

  function automatic int step_multipliers(int solve_cycles, int outputs, int terms);
    return ceil_div(outputs * terms, solve_cycles);
  endfunction

  function automatic int step_group(int solve_cycles, int outputs, int terms);
    int multipliers;
    multipliers = step_multipliers(solve_cycles, outputs, terms);
    for (int group = 1; group < multipliers; group++) begin
      if ((multipliers / group) * (solve_cycles / ceil_div(terms, group)) >= outputs) begin
        return group;
      end
    end
    return multipliers;
  endfunction

  function automatic int step_lanes(int solve_cycles, int outputs, int terms);
    return step_multipliers(solve_cycles, outputs, terms) / step_group(solve_cycles, outputs, terms);
  endfunction

  function automatic int step_span(int solve_cycles, int outputs, int terms);
    return ceil_div(terms, step_group(solve_cycles, outputs, terms));
  endfunction

  function automatic int step_lane(int solve_cycles, int outputs, int terms, int output_index);
    return output_index % step_lanes(solve_cycles, outputs, terms);
  endfunction

  function automatic int step_last_cycle(int solve_cycles, int outputs, int terms, int output_index);
    int lanes;
    int span;
    lanes = step_lanes(solve_cycles, outputs, terms);
    span = step_span(solve_cycles, outputs, terms);
    return (output_index / lanes) * span + span - 1;
  endfunction

  function automatic bit step_cycle_ends(int solve_cycles, int outputs, int terms, int cycle);
    for (int index = 0; index < outputs; index++) begin
      if (step_last_cycle(solve_cycles, outputs, terms, index) == cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Term (output * terms + term) on a multiplier in a cycle of the slot, or -1
  function automatic int step_term(int solve_cycles, int outputs, int terms, int multiplier, int cycle);
    int group;
    int lanes;
    int span;
    int lane;
    int output_index;
    int term;
    group = step_group(solve_cycles, outputs, terms);
    lanes = step_lanes(solve_cycles, outputs, terms);
    span = step_span(solve_cycles, outputs, terms);
    lane = multiplier / group;
    output_index = (cycle / span) * lanes + lane;
    term = (cycle % span) * group + multiplier % group;
    if (lane >= lanes || output_index >= outputs || term >= terms) begin
      return -1;
    end
    return output_index * terms + term;
  endfunction

  // Solver schedule
  //
  // Times count clock edges of run cycles from the edge that takes a window's
  // sums (edge 0). A register loaded at edge n holds its value from cycle n + 1.
  // Every solver multiplier registers its operands, its partial products and
  // their sum, so a product is valid SOLVER_MUL_LATENCY cycles after the cycle
  // in which its operands are. A step whose operand bank
  // loads at edge n finishes its results by edge n + S + SOLVER_MUL_LATENCY + 1,
  // so that the next bank loads one edge later.

  localparam int SOLVER_MUL_LATENCY = 3;

  function automatic int solver_step_edges(int solve_cycles);
    return solve_cycles + SOLVER_MUL_LATENCY + 2;
  endfunction

  function automatic int solver_cofactor_edge(int solve_cycles);
    return solver_step_edges(solve_cycles);
  endfunction

  function automatic int solver_product_edge(int solve_cycles);
    return 2 * solver_step_edges(solve_cycles);
  endfunction

  function automatic int solver_reciprocal_edge(int solve_cycles);
    return solver_product_edge(solve_cycles) + SOLVER_MUL_LATENCY + 2 + step_last_cycle(solve_cycles, 4, 3, 0);
  endfunction

  // Two Newton steps of two multipliers each, with a register between them
  function automatic int solver_coefficient_edge(int solve_cycles);
    return solver_reciprocal_edge(solve_cycles) + 4 * SOLVER_MUL_LATENCY + 4;
  endfunction

  function automatic int solver_offset_edge(int solve_cycles);
    return solver_coefficient_edge(solve_cycles) + solver_step_edges(solve_cycles);
  endfunction

  function automatic int solver_result_edge(int solve_cycles);
    return solver_offset_edge(solve_cycles) + 2 * SOLVER_MUL_LATENCY + 2 + step_last_cycle(solve_cycles, 1, 3, 0);
  endfunction

  // The outputs load at edge (solver_slots - 1) S, so that a reader taking
  // them with the next window sees the window of solver_slots slots before.
  function automatic int solver_slots(int solve_cycles);
    return ceil_div(solver_result_edge(solve_cycles) + 1, solve_cycles) + 1;
  endfunction

  // Stage of a once-a-slot hold loaded at edge load_edge that holds the value in cycle use_cycle
  function automatic int hold_stage(int solve_cycles, int load_edge, int use_cycle);
    return ceil_div(use_cycle - load_edge, solve_cycles);
  endfunction

  // Reciprocal seed, 2^9 / (1 + (index + 0.5) / 64) rounded
  function automatic logic [8:0] solver_seed(logic [5:0] index);
    case (index)
      6'd0: return 9'd508;
      6'd1: return 9'd500;
      6'd2: return 9'd493;
      6'd3: return 9'd485;
      6'd4: return 9'd478;
      6'd5: return 9'd471;
      6'd6: return 9'd465;
      6'd7: return 9'd458;
      6'd8: return 9'd452;
      6'd9: return 9'd446;
      6'd10: return 9'd440;
      6'd11: return 9'd434;
      6'd12: return 9'd428;
      6'd13: return 9'd423;
      6'd14: return 9'd417;
      6'd15: return 9'd412;
      6'd16: return 9'd407;
      6'd17: return 9'd402;
      6'd18: return 9'd397;
      6'd19: return 9'd392;
      6'd20: return 9'd388;
      6'd21: return 9'd383;
      6'd22: return 9'd379;
      6'd23: return 9'd374;
      6'd24: return 9'd370;
      6'd25: return 9'd366;
      6'd26: return 9'd362;
      6'd27: return 9'd358;
      6'd28: return 9'd354;
      6'd29: return 9'd350;
      6'd30: return 9'd347;
      6'd31: return 9'd343;
      6'd32: return 9'd340;
      6'd33: return 9'd336;
      6'd34: return 9'd333;
      6'd35: return 9'd329;
      6'd36: return 9'd326;
      6'd37: return 9'd323;
      6'd38: return 9'd320;
      6'd39: return 9'd317;
      6'd40: return 9'd314;
      6'd41: return 9'd311;
      6'd42: return 9'd308;
      6'd43: return 9'd305;
      6'd44: return 9'd302;
      6'd45: return 9'd299;
      6'd46: return 9'd297;
      6'd47: return 9'd294;
      6'd48: return 9'd291;
      6'd49: return 9'd289;
      6'd50: return 9'd286;
      6'd51: return 9'd284;
      6'd52: return 9'd281;
      6'd53: return 9'd279;
      6'd54: return 9'd277;
      6'd55: return 9'd274;
      6'd56: return 9'd272;
      6'd57: return 9'd270;
      6'd58: return 9'd267;
      6'd59: return 9'd265;
      6'd60: return 9'd263;
      6'd61: return 9'd261;
      6'd62: return 9'd259;
      6'd63: return 9'd257;
    endcase
  endfunction

endpackage

// Refresh sizes

package rce_pkg;

  localparam int LANE_STAGES = 6;

  // Write offset W
  function automatic int write_offset(int lanes);
    return (lanes == 4) ? 13 : 9;
  endfunction

  // Passes per lane
  function automatic int lane_passes(int lanes);
    return 16 / lanes;
  endfunction

  // First lane cycle after the refresh read
  function automatic int lane_start(int lanes);
    return (lanes == 8) ? 1 : 2;
  endfunction

  // Pad stages that make the last pass leave two cycles before the write
  function automatic int lane_pad(int lanes);
    return write_offset(lanes) - lane_start(lanes) - lane_passes(lanes) - LANE_STAGES;
  endfunction

  // Delta records per tile
  function automatic int delta_records(int lanes);
    return (write_offset(lanes) - 1) / 4;
  endfunction

  // Stage of the station-table write
  function automatic int last_stage(int lanes);
    return (write_offset(lanes) + 3) / 4;
  endfunction

endpackage

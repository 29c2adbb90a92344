/staging occupancy/,/^  end/s/local_phase <= phase + 2'd1;/local_phase <= phase + ((PORT == 1) ? 2'd0 : 2'd1);/

module d2d_vector_check
  import d2d_tb_pkg::*;
(
  output int errors
);

  logic [287:0] crc_vectors [64];
  logic [935:0] steer_vectors [48];
  logic [303:0] prbs_vectors [16];
  logic [807:0] charge_vectors [32];

  task automatic fail(input string text);
    $display("MISMATCH vectors: %s", text);
    errors++;
  endtask

  // the bench's functions against the reference model's vectors, at time 0
  initial begin
    logic [287:0] flit;
    logic [303:0] bonds;
    logic [303:0] prbs;
    logic [39:0]  maps;
    logic [303:0] lanes;
    logic [6:0]   state [152];
    logic [159:0] result;
    logic [7:0]   check;
    logic [6:0]   history;
    errors = 0;
    crc_vectors[63] = 'x;
    steer_vectors[47] = 'x;
    prbs_vectors[15] = 'x;
    charge_vectors[31] = 'x;
    $readmemh("tests/cases/crc16_vectors.hex", crc_vectors);
    $readmemh("tests/cases/steer_vectors.hex", steer_vectors);
    $readmemh("tests/cases/prbs7_seeds.hex", prbs_vectors);
    $readmemh("tests/cases/charge_vectors.hex", charge_vectors);
    if ($isunknown(crc_vectors[63]) || $isunknown(steer_vectors[47]) || $isunknown(prbs_vectors[15]) ||
        $isunknown(charge_vectors[31]))
      fail("a vector file in tests/cases/ is missing or short");

    if (crc16('0) != 16'hA9B8)
      fail($sformatf("CRC of an all-zero flit is %h, not a9b8", crc16('0)));
    for (int i = 0; i < 64; i++) begin
      flit = crc_vectors[i];
      if (!crc_good(flit))
        fail($sformatf("crc16 vector %0d: computed %h, the model gives %h", i, crc16(flit[271:0]), flit[287:272]));
      if (crc_good(flit ^ (288'd1 << (i * 4))))
        fail($sformatf("crc16 vector %0d with bit %0d flipped passes the check", i, i * 4));
    end

    for (int i = 0; i < 48; i++) begin
      flit = steer_vectors[i][287:0];
      maps = steer_vectors[i][327:288];
      prbs = steer_vectors[i][631:328];
      bonds = steer_vectors[i][935:632];
      if (steer(flit, maps, prbs) != bonds)
        fail($sformatf("steer vector %0d, maps %h: bonds differ in %h", i, maps, steer(flit, maps, prbs) ^ bonds));
      if (restore(bonds, maps) != flit)
        fail($sformatf("restore vector %0d, maps %h: flit differs in %h", i, maps, restore(bonds, maps) ^ flit));
    end

    for (int j = 0; j < 152; j++)
      state[j] = prbs_seed(j);
    for (int c = 0; c < 16; c++) begin
      for (int j = 0; j < 152; j++) begin
        lanes[2 * j +: 2] = prbs_bits(state[j]);
        state[j] = prbs_next(state[j]);
      end
      if (lanes != prbs_vectors[c])
        fail($sformatf("prbs7 cycle %0d: bonds differ in %h", c, lanes ^ prbs_vectors[c]));
    end
    for (int j = 0; j < 152; j++) begin
      history = '0;
      for (int c = 0; c < 16; c++) begin
        check = prbs_check(history, prbs_vectors[c][2 * j +: 2]);
        history = check[6:0];
        if (c >= 4 && check[7])
          fail($sformatf("prbs7 checker flags bond %0d in cycle %0d of a clean sequence", j, c));
      end
      check = prbs_check(history, ~prbs_vectors[0][2 * j +: 2]);
      if (!check[7] && prbs_check(check[6:0], 2'b00) == 8'd0)
        fail($sformatf("prbs7 checker misses flipped bits on bond %0d", j));
    end

    for (int i = 0; i < 32; i++) begin
      result = charge(charge_vectors[i][303:0], charge_vectors[i][607:304], charge_vectors[i][647:608]);
      if (result != charge_vectors[i][807:648])
        fail($sformatf("charge vector %0d: %h, the model gives %h", i, result, charge_vectors[i][807:648]));
    end
    // every payload bit takes both values within 64 payloads of each direction, and each index comes back
    for (int d = 0; d < 2; d++) begin
      logic [255:0] ones;
      logic [255:0] zeros;
      logic [255:0] p;
      ones = '1;
      zeros = '0;
      for (int unsigned i = 0; i < 64; i++) begin
        p = payload(d, 0, i);
        ones &= p;
        zeros |= p;
        if (payload_index(p) != i || !payload_ok(p, d, 0))
          fail($sformatf("payload %0d of direction %0d decodes as %0d: %h", i, d, payload_index(p), p));
      end
      if (ones != '0 || zeros != '1)
        fail($sformatf("direction %0d: payload bits %h are the same in the first 64 payloads (seed %0d)", d,
                       ones | ~zeros, tb_seed()));
    end
    if (errors == 0)
      $display("vectors: 64 CRC, 48 steering, 16 PRBS cycles and 32 charging samples agree with the model; all 256 payload bits vary");
  end

endmodule

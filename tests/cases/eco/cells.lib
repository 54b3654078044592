library (eco_cells) {
  time_unit : "1ps";

  cell (INV_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (BUF_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (DLY_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (AND2_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }

  cell (AND4_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B * C * D)";
    }
  }

  cell (OR2_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A + B)";
    }
  }

  cell (NAND2_X1) {
    area : 1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }

  cell (AO21_X1) {
    area : 1;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "((A1 * A2) + B)";
    }
  }

  cell (TIEHI_X1) {
    area : 1;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (TIELO_X1) {
    area : 1;
    pin (L) {
      direction : output;
      function : "0";
    }
  }

  cell (DFF_X1) {
    area : 4;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }

  cell (SDFF_X1) {
    area : 5;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}

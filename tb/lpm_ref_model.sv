// ============================================================================
// lpm_ref_model.sv
// Reference model of classes, ordering, credits and registers
// ============================================================================

`timescale 1ns/1ps

package lpm_ref_model;

  // --------------------------------------------------------------------------
  // Classes and credit types
  // --------------------------------------------------------------------------

  localparam int CLASS_P   = 0;
  localparam int CLASS_NP  = 1;
  localparam int CLASS_CPL = 2;

  // Partner credit types, in the bit order of dl<n>_fc_infinite
  localparam int FC_PH   = 0;
  localparam int FC_PD   = 1;
  localparam int FC_NPH  = 2;
  localparam int FC_NPD  = 3;
  localparam int FC_CPLH = 4;
  localparam int FC_CPLD = 5;

  // Switch-core credits of one port. The non-posted and completion header
  // credits are ORDER_ENTRIES/2; the bench uses the value at the bottom of
  // the accepted range, so it never sends beyond the credits of any sizing.
  localparam int P_HDR_CREDITS    = 64;
  localparam int P_DATA_CREDITS   = 128;
  localparam int NC_HDR_CREDITS   = 16;
  localparam int NP_DATA_CREDITS  = 32;
  localparam int CPL_DATA_CREDITS = 96;

  function automatic int header_credits(input int class_code);
    return (class_code == CLASS_P) ? P_HDR_CREDITS : NC_HDR_CREDITS;
  endfunction

  function automatic int data_credits(input int class_code);
    case (class_code)
      CLASS_P:  return P_DATA_CREDITS;
      CLASS_NP: return NP_DATA_CREDITS;
      default:  return CPL_DATA_CREDITS;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  function automatic int classify(input logic [31:0] dw0);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = dw0[31:29];
    kind = dw0[28:24];
    if (kind == 5'b00000 && fmt[1])
      return CLASS_P;
    if (kind[4:3] == 2'b10)
      return CLASS_P;
    if (kind == 5'b01010 || kind == 5'b01011)
      return CLASS_CPL;
    return CLASS_NP;
  endfunction

  function automatic bit attr_ro(input logic [31:0] dw0);
    return dw0[13];
  endfunction

  function automatic bit attr_ido(input logic [31:0] dw0);
    return dw0[18];
  endfunction

  // Beats of a TLP: the header beat and one beat for every four payload DW
  function automatic int beat_count(input int payload_dw);
    return 1 + (payload_dw + 3) / 4;
  endfunction

  // --------------------------------------------------------------------------
  // Ordering
  // --------------------------------------------------------------------------

  // May a TLP be sent while an earlier TLP of the same port is still queued
  function automatic bit may_pass(input int later_class, input bit later_ro,
                                  input bit later_ido, input logic [15:0] later_id,
                                  input int earlier_class, input logic [15:0] earlier_id);
    if (earlier_class == CLASS_P) begin
      if (later_class == CLASS_P)
        return 0;
      if (later_class == CLASS_CPL && later_ro)
        return 1;
      return later_ido && (later_id != earlier_id);
    end
    return later_class != earlier_class;
  endfunction

  // --------------------------------------------------------------------------
  // Latency tolerance
  // --------------------------------------------------------------------------

  function automatic longint latency_ns(input logic [9:0] value, input logic [2:0] scale);
    int effective;
    effective = (scale > 5) ? 5 : int'(scale);
    return longint'(value) << (5 * effective);
  endfunction

  // Tolerance strictly above the threshold; no requirement exceeds every one
  function automatic bit ltr_exceeds(input logic valid, input logic [9:0] value,
                                     input logic [2:0] scale, input logic [9:0] th_value,
                                     input logic [2:0] th_scale);
    if (!valid)
      return 1;
    return latency_ns(value, scale) > latency_ns(th_value, th_scale);
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PCTRL  = 12'h100;
  localparam logic [11:0] REG_L0S    = 12'h104;
  localparam logic [11:0] REG_LTRTH  = 12'h108;
  localparam logic [11:0] REG_PSTAT  = 12'h10C;
  localparam logic [11:0] REG_TLPCNT = 12'h110;
  localparam logic [11:0] REG_L1CNT  = 12'h114;
  localparam logic [11:0] REG_L0SCNT = 12'h118;

  localparam logic [31:0] ID_VALUE   = 32'h4C50_4D01;

  localparam int REG_UNUSED  = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS_ONLY = 2;

  function automatic logic [11:0] port_reg(input int port, input logic [11:0] offset);
    return offset + 12'(port * 'h40);
  endfunction

  // Register address with the port offset removed, or the address itself
  function automatic logic [11:0] reg_base(input logic [11:0] address);
    if (address >= 12'h100 && address < 12'h200)
      return 12'h100 + {6'd0, address[5:0]};
    return address;
  endfunction

  function automatic int reg_kind(input logic [11:0] address);
    case (reg_base(address))
      REG_ID, REG_STATUS, REG_PSTAT, REG_TLPCNT, REG_L1CNT, REG_L0SCNT: return REG_STATUS_ONLY;
      REG_CTRL, REG_PCTRL, REG_L0S, REG_LTRTH:                         return REG_CONTROL;
      default:                                                         return REG_UNUSED;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [11:0] address);
    case (reg_base(address))
      REG_ID:    return ID_VALUE;
      REG_CTRL:  return 32'h1;
      REG_PCTRL: return 32'h3;
      REG_L0S:   return 32'h100;
      default:   return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_write_mask(input logic [11:0] address);
    case (reg_base(address))
      REG_CTRL:  return 32'h1;
      REG_PCTRL: return 32'h7;
      REG_L0S:   return 32'hFFFF;
      REG_LTRTH: return 32'h1FFF;
      default:   return 32'h0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Test data
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(input logic [31:0] seed);
    logic [31:0] x;
    x = seed;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] data_word(input int port, input logic [15:0] serial,
                                            input int beat, input int dw);
    return mix32({port[1:0], serial, beat[5:0], dw[1:0], 6'h2A});
  endfunction

  function automatic logic [127:0] data_beat(input int port, input logic [15:0] serial,
                                             input int beat);
    return {data_word(port, serial, beat, 3), data_word(port, serial, beat, 2),
            data_word(port, serial, beat, 1), data_word(port, serial, beat, 0)};
  endfunction

  // Header beat: DW1 carries the ID and, in its low half, the bench serial
  function automatic logic [127:0] header_beat(input int port, input logic [15:0] serial,
                                               input logic [31:0] dw0, input logic [15:0] id);
    return {data_word(port, serial, 0, 3), data_word(port, serial, 0, 2), id, serial, dw0};
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage

// =============================================================================
// read_patch.v
// Read-data patch in front of the bridge's read hold
// =============================================================================

// old_data is the read hold's present data input and new_data replaces it.
// The register inputs arrive as flip-flop QN outputs, so they are inverted.
module eq_read_patch (
  input  [28:0] old_data,
  output [28:0] new_data,
  input         held_write_n,
  input  [7:0]  address_n,
  input  [2:0]  limit_n,
  input  [3:0]  code_n,
  input  [28:0] monitor_data
);

  wire       upper_zero;
  wire       select_id;
  wire       select_id_n;
  wire       low_bits_set;
  wire       select_monitor;
  wire [2:0] limit;
  wire [3:0] code;
  wire       data_9_or_id;
  wire [11:0] extra;
  wire       old_8_kept;

  // Address decode: ID at 0x00, MONITOR at 0x05
  AND5x1_ASAP7_75t_L u_upper_zero (.A(address_n[3]), .B(address_n[4]), .C(address_n[5]), .D(address_n[6]), .E(address_n[7]), .Y(upper_zero));
  AND4x1_ASAP7_75t_L u_select_id (.A(address_n[0]), .B(address_n[1]), .C(address_n[2]), .D(upper_zero), .Y(select_id));
  INVx1_ASAP7_75t_L u_select_id_n (.A(select_id), .Y(select_id_n));
  NOR2x1_ASAP7_75t_L u_low_bits_set (.A(address_n[0]), .B(address_n[2]), .Y(low_bits_set));
  AND3x1_ASAP7_75t_L u_select_monitor (.A(low_bits_set), .B(address_n[1]), .C(upper_zero), .Y(select_monitor));

  // MONITOR read-back
  INVx1_ASAP7_75t_L u_limit_0 (.A(limit_n[0]), .Y(limit[0]));
  INVx1_ASAP7_75t_L u_limit_1 (.A(limit_n[1]), .Y(limit[1]));
  INVx1_ASAP7_75t_L u_limit_2 (.A(limit_n[2]), .Y(limit[2]));
  INVx1_ASAP7_75t_L u_code_0 (.A(code_n[0]), .Y(code[0]));
  INVx1_ASAP7_75t_L u_code_1 (.A(code_n[1]), .Y(code[1]));
  INVx1_ASAP7_75t_L u_code_2 (.A(code_n[2]), .Y(code[2]));
  INVx1_ASAP7_75t_L u_code_3 (.A(code_n[3]), .Y(code[3]));
  AO21x1_ASAP7_75t_L u_extra_0 (.A1(select_monitor), .A2(limit[0]), .B(monitor_data[0]), .Y(extra[0]));
  AO21x1_ASAP7_75t_L u_extra_1 (.A1(select_monitor), .A2(limit[1]), .B(monitor_data[1]), .Y(extra[1]));
  AO21x1_ASAP7_75t_L u_extra_2 (.A1(select_monitor), .A2(limit[2]), .B(monitor_data[2]), .Y(extra[2]));
  AO21x1_ASAP7_75t_L u_extra_8 (.A1(select_monitor), .A2(code[0]), .B(monitor_data[8]), .Y(extra[8]));
  OR2x2_ASAP7_75t_L u_data_9_or_id (.A(monitor_data[9]), .B(select_id), .Y(data_9_or_id));
  AO21x1_ASAP7_75t_L u_extra_9 (.A1(select_monitor), .A2(code[1]), .B(data_9_or_id), .Y(extra[9]));
  AO21x1_ASAP7_75t_L u_extra_10 (.A1(select_monitor), .A2(code[2]), .B(monitor_data[10]), .Y(extra[10]));
  AO21x1_ASAP7_75t_L u_extra_11 (.A1(select_monitor), .A2(code[3]), .B(monitor_data[11]), .Y(extra[11]));

  // ID revision 2: bit 8 cleared and bit 9 set at 0x00
  AND2x2_ASAP7_75t_L u_old_8_kept (.A(old_data[8]), .B(select_id_n), .Y(old_8_kept));

  // New data: a write reads zero, as in the read hold's own logic
  AO21x1_ASAP7_75t_L u_new_0 (.A1(held_write_n), .A2(extra[0]), .B(old_data[0]), .Y(new_data[0]));
  AO21x1_ASAP7_75t_L u_new_1 (.A1(held_write_n), .A2(extra[1]), .B(old_data[1]), .Y(new_data[1]));
  AO21x1_ASAP7_75t_L u_new_2 (.A1(held_write_n), .A2(extra[2]), .B(old_data[2]), .Y(new_data[2]));
  AO21x1_ASAP7_75t_L u_new_3 (.A1(held_write_n), .A2(monitor_data[3]), .B(old_data[3]), .Y(new_data[3]));
  AO21x1_ASAP7_75t_L u_new_4 (.A1(held_write_n), .A2(monitor_data[4]), .B(old_data[4]), .Y(new_data[4]));
  AO21x1_ASAP7_75t_L u_new_5 (.A1(held_write_n), .A2(monitor_data[5]), .B(old_data[5]), .Y(new_data[5]));
  AO21x1_ASAP7_75t_L u_new_6 (.A1(held_write_n), .A2(monitor_data[6]), .B(old_data[6]), .Y(new_data[6]));
  AO21x1_ASAP7_75t_L u_new_7 (.A1(held_write_n), .A2(monitor_data[7]), .B(old_data[7]), .Y(new_data[7]));
  AO21x1_ASAP7_75t_L u_new_8 (.A1(held_write_n), .A2(extra[8]), .B(old_8_kept), .Y(new_data[8]));
  AO21x1_ASAP7_75t_L u_new_9 (.A1(held_write_n), .A2(extra[9]), .B(old_data[9]), .Y(new_data[9]));
  AO21x1_ASAP7_75t_L u_new_10 (.A1(held_write_n), .A2(extra[10]), .B(old_data[10]), .Y(new_data[10]));
  AO21x1_ASAP7_75t_L u_new_11 (.A1(held_write_n), .A2(extra[11]), .B(old_data[11]), .Y(new_data[11]));
  AO21x1_ASAP7_75t_L u_new_12 (.A1(held_write_n), .A2(monitor_data[12]), .B(old_data[12]), .Y(new_data[12]));
  AO21x1_ASAP7_75t_L u_new_13 (.A1(held_write_n), .A2(monitor_data[13]), .B(old_data[13]), .Y(new_data[13]));
  AO21x1_ASAP7_75t_L u_new_14 (.A1(held_write_n), .A2(monitor_data[14]), .B(old_data[14]), .Y(new_data[14]));
  AO21x1_ASAP7_75t_L u_new_15 (.A1(held_write_n), .A2(monitor_data[15]), .B(old_data[15]), .Y(new_data[15]));
  AO21x1_ASAP7_75t_L u_new_16 (.A1(held_write_n), .A2(monitor_data[16]), .B(old_data[16]), .Y(new_data[16]));
  AO21x1_ASAP7_75t_L u_new_17 (.A1(held_write_n), .A2(monitor_data[17]), .B(old_data[17]), .Y(new_data[17]));
  AO21x1_ASAP7_75t_L u_new_18 (.A1(held_write_n), .A2(monitor_data[18]), .B(old_data[18]), .Y(new_data[18]));
  AO21x1_ASAP7_75t_L u_new_19 (.A1(held_write_n), .A2(monitor_data[19]), .B(old_data[19]), .Y(new_data[19]));
  AO21x1_ASAP7_75t_L u_new_20 (.A1(held_write_n), .A2(monitor_data[20]), .B(old_data[20]), .Y(new_data[20]));
  AO21x1_ASAP7_75t_L u_new_21 (.A1(held_write_n), .A2(monitor_data[21]), .B(old_data[21]), .Y(new_data[21]));
  AO21x1_ASAP7_75t_L u_new_22 (.A1(held_write_n), .A2(monitor_data[22]), .B(old_data[22]), .Y(new_data[22]));
  AO21x1_ASAP7_75t_L u_new_23 (.A1(held_write_n), .A2(monitor_data[23]), .B(old_data[23]), .Y(new_data[23]));
  AO21x1_ASAP7_75t_L u_new_24 (.A1(held_write_n), .A2(monitor_data[24]), .B(old_data[24]), .Y(new_data[24]));
  AO21x1_ASAP7_75t_L u_new_25 (.A1(held_write_n), .A2(monitor_data[25]), .B(old_data[25]), .Y(new_data[25]));
  AO21x1_ASAP7_75t_L u_new_26 (.A1(held_write_n), .A2(monitor_data[26]), .B(old_data[26]), .Y(new_data[26]));
  AO21x1_ASAP7_75t_L u_new_27 (.A1(held_write_n), .A2(monitor_data[27]), .B(old_data[27]), .Y(new_data[27]));
  AO21x1_ASAP7_75t_L u_new_28 (.A1(held_write_n), .A2(monitor_data[28]), .B(old_data[28]), .Y(new_data[28]));

endmodule

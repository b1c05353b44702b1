// Fault injection into the macro models, driven by the testbench.
package hnb_fault_pkg;

  bit fault_on = 1'b0;
  string fault_inst = "";         // part of the macro's hierarchical name, such as "u_slice2.g_lane[3].u_lane.u_tail"
  int fault_bit = 0;
  bit fault_value = 1'b0;         // read data bit is stuck at this value

  function automatic bit hit(string name);
    int name_len;
    int inst_len;
    name_len = name.len();
    inst_len = fault_inst.len();
    if (!fault_on || inst_len == 0 || inst_len > name_len)
      return 1'b0;
    for (int start = 0; start + inst_len <= name_len; start++) begin
      if (name.substr(start, start + inst_len - 1) == fault_inst)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// Fault injection into the macro models, driven by the testbench.
package hnb_fault_pkg;

  bit fault_on = 1'b0;
  string fault_inst = "";         // part of the macro's hierarchical name, such as "u_slice2.g_lane[3].u_lane.u_tail"
  int fault_bit = 0;
  bit fault_value = 1'b0;         // read data bit is stuck at this value

  // The netlist simulation names a macro by one escaped identifier, and may prefix it
  // (\u_u_pool1.g_64x256.u_mem ), so names are compared without backslashes, spaces and the
  // leading "u_" of each part.
  function automatic string canonical(string name);
    string result = "";
    int i = 0;
    while (i < name.len()) begin
      while (i < name.len() && name[i] == "\\")
        i++;
      while (i + 1 < name.len() && name[i] == "u" && name[i + 1] == "_")
        i += 2;
      while (i < name.len() && name[i] != ".") begin
        if (name[i] != "\\" && name[i] != " ")
          result = {result, name.substr(i, i)};
        i++;
      end
      if (i < name.len()) begin
        result = {result, "."};
        i++;
      end
    end
    return result;
  endfunction

  // True when the fault's parts stand as whole parts of the macro's name.
  function automatic bit hit(string full_name);
    string name;
    string inst;
    int name_len;
    int inst_len;
    if (!fault_on || fault_inst.len() == 0)
      return 1'b0;
    name = canonical(full_name);
    inst = canonical(fault_inst);
    name_len = name.len();
    inst_len = inst.len();
    for (int start = 0; start + inst_len <= name_len; start++) begin
      if ((start == 0 || name[start - 1] == ".") &&
          (start + inst_len == name_len || name[start + inst_len] == ".") &&
          name.substr(start, start + inst_len - 1) == inst)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // BIST ACCESS TRACE
  // While trace_on is high every macro model notes its accesses here under its own name.
  bit trace_on = 1'b0;
  int trace_depth [string];
  int trace_writes [string];
  int trace_reads [string];
  realtime trace_first_write [string];
  realtime trace_first_read [string];
  string trace_order [string];

  function automatic void trace_clear();
    trace_depth.delete();
    trace_writes.delete();
    trace_reads.delete();
    trace_first_write.delete();
    trace_first_read.delete();
    trace_order.delete();
  endfunction

  function automatic void trace_access(string name, int depth, bit write, int addr);
    int count;
    if (!trace_depth.exists(name)) begin
      trace_depth[name] = depth;
      trace_writes[name] = 0;
      trace_reads[name] = 0;
    end
    if (write) begin
      count = trace_writes[name];
      if (count == 0)
        trace_first_write[name] = $realtime;
      if (count < depth && addr != count && !trace_order.exists(name))
        trace_order[name] = $sformatf("write %0d of the first element went to address %0d", count, addr);
      trace_writes[name] = count + 1;
    end else begin
      if (trace_reads[name] == 0)
        trace_first_read[name] = $realtime;
      trace_reads[name] = trace_reads[name] + 1;
    end
  endfunction

endpackage

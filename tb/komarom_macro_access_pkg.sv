// Access counts of the SRAM macros, kept by their simulation models for the testbench
package komarom_macro_access_pkg;

  // one entry for each macro instance, in the order the instances start
  string instance_path [$];
  string instance_type [$];
  longint unsigned reads [$];
  longint unsigned writes [$];

  function automatic int add_instance(string path, string macro_type);
    instance_path.push_back(path);
    instance_type.push_back(macro_type);
    reads.push_back(0);
    writes.push_back(0);
    return instance_path.size() - 1;
  endfunction

endpackage

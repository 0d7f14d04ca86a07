# LEVEL BUFFER SRAM
[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgu_shift.sdc"]

# PORTS WITHOUT A FUNCTIONAL BUDGET
# Clocks and the asynchronous resets carry only the standard driver. Scan ports take the stream budgets of their
# clock, and in scan shift every port keeps its functional figures against the 10 ns period.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and are stitched into chains after it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through a two-stage reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q*"]
reason = "four-phase APB request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_q*"]
reason = "four-phase acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address_q*", "u_apb_bridge.write_data_q*", "u_apb_bridge.write_q*"]
reason = "address, data and direction are held stable under the request and read only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_read_data_q*", "u_registers.response_error_q*"]
reason = "read data and error are held stable under the acknowledge and read only after its synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register field lies in bits 11:0 or 27:16 of the write data, so no register reads these bits"

rtl_id.patch
rtl_err_count.patch
doc_plan.patch
doc_interface.patch
tb_regs.patch

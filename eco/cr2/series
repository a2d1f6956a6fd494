rtl_id.patch
rtl_size_wait.patch
doc_plan.patch
doc_interface.patch
tb_id.patch

# Deletes one standard cell from the top of the GDS; the GDS check must reject it
for instance in top.each_inst():
    if instance.cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and not instance.cell.name.startswith("FILLER"):
        print(f"case: {instance.cell.name} at {instance.dcplx_trans} deleted")
        instance.delete()
        break

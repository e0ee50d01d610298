# Bad input: a buffer is added beside the context macro, which a metal-only edit must refuse.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set inst [odb::dbInst_create $block $master metal_extra_buffer]
$inst setLocation 113400 62100
$inst setPlacementStatus PLACED

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

// Icarus' own $sdf_annotate finds each cell by a linear search of its scope,
// which took 24 minutes for the 78,000 cells of this flat netlist. This task
// sorts the cells once and puts the delays on their module paths with the
// same vpi_put_delays call.

struct cell {
    char *name;
    vpiHandle handle;
};

static int by_name(const void *first, const void *second)
{
    return strcmp(((const struct cell *)first)->name, ((const struct cell *)second)->name);
}

static int has_name(const char *names, const char *name)
{
    size_t length = strlen(name);
    for (const char *start = names; start; start = strchr(start, '|')) {
        if (*start == '|')
            start++;
        if (strncmp(start, name, length) == 0 && (start[length] == '|' || start[length] == 0))
            return 1;
    }
    return 0;
}

static int annotate_arc(vpiHandle cell, const char *sources, const char *sink, const char *rise, const char *fall)
{
    vpiHandle paths = vpi_iterate(vpiModPath, cell);
    vpiHandle path;
    int matched = 0;
    if (!paths)
        return 0;
    while ((path = vpi_scan(paths))) {
        vpiHandle input = vpi_handle(vpiExpr, vpi_handle(vpiModPathIn, path));
        vpiHandle output = vpi_handle(vpiExpr, vpi_handle(vpiModPathOut, path));
        if (!input || !output)
            continue;
        if (!has_name(sources, vpi_get_str(vpiName, input)) || strcmp(sink, vpi_get_str(vpiName, output)) != 0)
            continue;
        struct t_vpi_time times[12];
        s_vpi_delay delays;
        memset(times, 0, sizeof times);
        memset(&delays, 0, sizeof delays);
        delays.da = times;
        delays.no_of_delays = 2;
        delays.time_type = vpiScaledRealTime;
        vpi_get_delays(path, &delays);
        // a dash keeps the model's own delay, as an empty SDF value does
        if (strcmp(rise, "-") != 0) {
            times[0].type = vpiScaledRealTime;
            times[0].real = atof(rise);
        }
        if (strcmp(fall, "-") != 0) {
            times[1].type = vpiScaledRealTime;
            times[1].real = atof(fall);
        }
        vpi_put_delays(path, &delays);
        matched++;
    }
    return matched;
}

static PLI_INT32 routed_annotate(PLI_BYTE8 *unused)
{
    (void)unused;
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle file_argument = vpi_scan(arguments);
    vpiHandle scope = vpi_scan(arguments);
    vpi_free_object(arguments);
    s_vpi_value value;
    value.format = vpiStringVal;
    vpi_get_value(file_argument, &value);
    char *path = strdup(value.value.str);
    FILE *table = fopen(path, "r");
    if (!table) {
        vpi_printf("ROUTED ERROR cannot open %s\n", path);
        vpi_control(vpiFinish, 1);
        return 0;
    }

    // cells of the scope, sorted by name
    size_t count = 0;
    size_t size = 1024;
    struct cell *cells = malloc(size * sizeof *cells);
    vpiHandle children = vpi_iterate(vpiModule, scope);
    vpiHandle child;
    while (children && (child = vpi_scan(children))) {
        if (count == size) {
            size *= 2;
            cells = realloc(cells, size * sizeof *cells);
        }
        cells[count].name = strdup(vpi_get_str(vpiName, child));
        cells[count].handle = child;
        count++;
    }
    qsort(cells, count, sizeof *cells, by_name);

    char instance[1024], sources[1024], sink[256], rise[64], fall[64];
    long arcs = 0, annotated = 0, unmatched = 0, missing = 0;
    char *last = NULL;
    long touched = 0;
    while (fscanf(table, "%1023s %1023s %255s %63s %63s", instance, sources, sink, rise, fall) == 5) {
        struct cell key = {instance, NULL};
        struct cell *found = bsearch(&key, cells, count, sizeof *cells, by_name);
        arcs++;
        if (!found) {
            if (missing++ < 10)
                vpi_printf("ROUTED ERROR no cell %s\n", instance);
            continue;
        }
        if (!last || strcmp(last, found->name) != 0) {
            last = found->name;
            touched++;
        }
        if (annotate_arc(found->handle, sources, sink, rise, fall)) {
            annotated++;
        } else if (unmatched++ < 10) {
            vpi_printf("ROUTED ERROR no module path %s -> %s in %s\n", sources, sink, instance);
        }
    }
    if (!feof(table)) {
        vpi_printf("ROUTED ERROR %s is not read to its end\n", path);
        missing++;
    }
    fclose(table);
    vpi_printf("ROUTED annotated %ld of %ld arcs on %ld of %ld cells, %ld arcs without a module path, "
               "%ld without a cell\n", annotated, arcs, touched, (long)count, unmatched, missing);
    free(path);
    return 0;
}

static void routed_register(void)
{
    s_vpi_systf_data task;
    memset(&task, 0, sizeof task);
    task.type = vpiSysTask;
    task.tfname = "$routed_annotate";
    task.calltf = routed_annotate;
    vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {routed_register, 0};

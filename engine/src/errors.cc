#include "errors.hh"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <unordered_map>

#include "text_file.hh"
#include "tsv.hh"

namespace tympanum {

namespace {

constexpr double Moved = 0.01;  // ps

std::string checkKey(const std::string &pin, const std::string &kind, int el, int rf, const std::string &tag)
{
  return pin + '\t' + kind + '\t' + (el == Late ? "late" : "early") + '\t' + (rf == Rise ? "r" : "f") + '\t' + tag;
}

// Slacks in units of the files' last decimal.
long long ticks(double value)
{
  return std::llround(value * 1e4);
}

struct StartCheck {
  int pin;
  int el;
  float slack;
  bool seen = false;
};

// Nearest rank on sorted values, rounding half to even.
double percentile(const std::vector<double> &sorted, double fraction)
{
  double position = std::nearbyint(fraction * static_cast<double>(sorted.size() - 1));
  size_t index = static_cast<size_t>(std::clamp(position, 0.0, static_cast<double>(sorted.size() - 1)));
  return sorted[index];
}

struct Group {
  std::vector<double> values[2];  // late, early
};

void printTable(const char *title, const std::vector<std::string> &scenes, std::vector<Group> &groups,
                const ErrorOptions &options)
{
  std::printf("\n%s\n", title);
  std::printf("%-14s %-8s %7s %8s %8s %8s %8s %7s\n", "scene", "analysis", "checks", "worst", "0.1%", "1%",
              "median", "beyond");
  for (size_t scene = 0; scene < scenes.size(); scene++) {
    for (int el : {Late, Early}) {
      std::vector<double> &values = groups[scene].values[el];
      const char *analysis = el == Late ? "late" : "early";
      if (values.empty()) {
        std::printf("%-14s %-8s %7d %8s %8s %8s %8s %7d\n", scenes[scene].c_str(), analysis, 0, "-", "-", "-",
                    "-", 0);
        continue;
      }
      std::sort(values.begin(), values.end());
      double margin = el == Late ? options.route_setup : options.route_hold;
      size_t beyond = static_cast<size_t>(
        std::count_if(values.begin(), values.end(), [&](double value) { return value < -margin; }));
      std::printf("%-14s %-8s %7zu %+8.2f %+8.2f %+8.2f %+8.2f %7zu\n", scenes[scene].c_str(), analysis,
                  values.size(), values.front(), percentile(values, 0.001), percentile(values, 0.01),
                  percentile(values, 0.5), beyond);
    }
  }
}

}  // namespace

void reportErrors(const Design &start, const Design &after, const std::string &predicted,
                  const std::vector<uint8_t> *cone, const ErrorOptions &options)
{
  if (after.design_name != start.design_name)
    throw InputError(after.folder + " is an export of " + after.design_name + ", the start is "
                     + start.design_name);

  std::vector<std::string> scenes;
  std::vector<Group> errors(start.scenes.size()), near(start.scenes.size()), noise(start.scenes.size());
  struct Counts {
    size_t predicted = 0, after = 0, matched = 0, predicted_only = 0, after_only = 0, no_slack = 0;
    size_t moved = 0, still = 0, outside = 0;
  };
  std::vector<Counts> counts(start.scenes.size());

  for (size_t scene = 0; scene < start.scenes.size(); scene++) {
    const std::string &name = start.scenes[scene].name;
    scenes.push_back(name);
    int other = -1;
    for (size_t i = 0; i < after.scenes.size(); i++)
      if (after.scenes[i].name == name)
        other = static_cast<int>(i);
    if (other < 0)
      throw InputError(after.folder + " has no scene " + name);

    // START AND AFTER
    std::unordered_map<std::string, StartCheck> begin;
    for (const CheckRow &row : start.scene_data[scene].checks) {
      std::string key = checkKey(start.pins[row.pin].name, checkKindName(row.kind), row.el, row.rf,
                                 start.tags[row.tag]);
      if (!begin.emplace(key, StartCheck{row.pin, row.el, row.slack}).second)
        throw InputError(start.folder + "/checks_" + name + ".tsv holds the check " + key + " twice");
    }
    // The after slacks are taken from the file text again, because the
    // design keeps them in single precision and a move of 0.01 ps must be
    // judged on the written four decimals.
    std::unordered_map<std::string, double> actual;
    {
      TsvTable table = TsvTable::read(after.folder + "/checks_" + name + ".tsv", true);
      int pin = table.column("pin"), tag = table.column("tag"), slack = table.column("slack");
      if (table.rows() != after.scene_data[other].checks.size())
        throw InputError(table.path() + " changed while it was read");
      for (size_t row = 0; row < table.rows(); row++) {
        const CheckRow &check = after.scene_data[other].checks[row];
        if (table.integer(row, pin) != check.pin || table.string(row, tag) != after.tags[check.tag])
          throw InputError(table.path() + " changed while it was read");
        std::string key = checkKey(after.pins[check.pin].name, checkKindName(check.kind), check.el, check.rf,
                                   after.tags[check.tag]);
        if (!actual.emplace(key, table.number(row, slack)).second)
          throw InputError(table.path() + " holds the check " + key + " twice");
      }
    }

    // PREDICTED
    std::string path = predicted + "/predicted_" + name + ".tsv";
    TsvTable table = TsvTable::read(path, true);
    auto field = [&](const char *key) {
      auto found = table.header().find(key);
      return found == table.header().end() ? std::string() : found->second;
    };
    if (table.headerTag() != "tympanum-engine")
      throw InputError(path + ": header is not #tympanum-engine");
    if (field("version") != "1")
      throw InputError(path + ": version " + field("version") + ", the engine reads version 1");
    if (field("design") != start.design_name || field("netlist") != start.netlist_hash)
      throw InputError(path + ": made for design " + field("design") + " netlist " + field("netlist")
                       + ", the start export is " + start.design_name + " netlist " + start.netlist_hash);
    int pin = table.column("pin"), kind = table.column("kind"), el = table.column("el");
    int rf = table.column("rf"), tag = table.column("tag");
    int start_column = table.column("start"), predicted_column = table.column("predicted");

    Counts &count = counts[scene];
    count.after = actual.size();
    for (size_t row = 0; row < table.rows(); row++) {
      std::string el_text = table.string(row, el), rf_text = table.string(row, rf);
      if ((el_text != "late" && el_text != "early") || (rf_text != "r" && rf_text != "f"))
        table.fail(row, "el must be late or early and rf r or f");
      std::string key = checkKey(table.string(row, pin), table.string(row, kind), el_text == "late" ? Late : Early,
                                 rf_text == "r" ? Rise : Fall, table.string(row, tag));
      auto known = begin.find(key);
      if (known == begin.end())
        table.fail(row, "not a check of the start export " + start.folder);
      StartCheck &check = known->second;
      if (check.seen)
        table.fail(row, "the check is listed twice");
      check.seen = true;
      double before = table.number(row, start_column);
      double guess = table.number(row, predicted_column);
      // The export's slack is held in single precision.
      double tolerance = 6e-4 + 1e-7 * std::fabs(before);
      if (std::isnan(before) != std::isnan(check.slack)
          || (!std::isnan(before) && std::fabs(before - check.slack) > tolerance))
        table.fail(row, "start slack " + table.string(row, start_column) + " differs from the start export's "
                   + formatNumber(check.slack, 4));
      count.predicted++;

      auto found = actual.find(key);
      if (found == actual.end()) {
        count.predicted_only++;
        continue;
      }
      count.matched++;
      double real = found->second;
      if (std::isnan(before) || std::isnan(guess) || std::isnan(real)) {
        count.no_slack++;
        continue;
      }
      bool moved = std::llabs(ticks(guess) - ticks(before)) > ticks(Moved)
        || std::llabs(ticks(real) - ticks(before)) > ticks(Moved);
      if (cone && !(*cone)[check.pin]) {
        count.outside++;
        noise[scene].values[check.el].push_back(real - before);
        continue;
      }
      if (!moved) {
        count.still++;
        continue;
      }
      count.moved++;
      errors[scene].values[check.el].push_back(real - guess);
      double floor = std::min(before, options.swap_margin);
      double reach = check.el == Late ? options.near_setup : options.near_hold;
      if (guess < floor + reach)
        near[scene].values[check.el].push_back(real - guess);
    }
    size_t missing = static_cast<size_t>(
      std::count_if(begin.begin(), begin.end(), [](const auto &entry) { return !entry.second.seen; }));
    if (missing > 0)
      throw InputError(path + ": the start export has " + std::to_string(missing) + " checks with no row here");
    count.after_only = count.after - count.matched;
  }

  // MATCHING
  std::printf("start %s\npredicted %s\nafter %s\n", start.folder.c_str(), predicted.c_str(), after.folder.c_str());
  std::printf("route margins %.3g ps setup, %.3g ps hold; near the floor: within %.3g ps setup, %.3g ps hold;"
              " floor: start slack or %.3g ps, the lesser\n",
              options.route_setup, options.route_hold, options.near_setup, options.near_hold, options.swap_margin);
  std::printf("\nchecks matched by pin, kind, analysis, transition and tag\n");
  std::printf("%-14s %9s %9s %9s %9s %9s %9s %9s %9s %9s\n", "scene", "predicted", "after", "matched", "pred_only",
              "after_only", "no_slack", "moved", "unmoved", cone ? "outside" : "-");
  for (size_t scene = 0; scene < scenes.size(); scene++) {
    const Counts &c = counts[scene];
    std::printf("%-14s %9zu %9zu %9zu %9zu %9zu %9zu %9zu %9zu %9s\n", scenes[scene].c_str(), c.predicted, c.after,
                c.matched, c.predicted_only, c.after_only, c.no_slack, c.moved, c.still,
                cone ? std::to_string(c.outside).c_str() : "-");
  }

  // TABLES
  printTable(cone ? "actual minus predicted slack (ps), checks in the fan-out of a change that moved;"
                    " negative is optimistic"
                  : "actual minus predicted slack (ps), checks that moved; negative is optimistic",
             scenes, errors, options);
  if (cone) {
    printTable("the same, checks predicted near their floor", scenes, near, options);
    printTable("reroute noise, after minus start slack (ps), checks with no change in their fan-in cone",
               scenes, noise, options);
  }
}

}  // namespace tympanum
